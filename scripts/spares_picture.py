#!/usr/bin/env python3
"""Draw the spare array over the block's outline and macros: free spares grey, used ones red, flops larger."""
import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="list of spares written by the array check")
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("spares_picture: no DIEAREA in the DEF")
    sizes = macro_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "free", "used"])}

    def rect(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    x1, y1, x2, y2 = (int(value) / units for value in die.groups())
    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                               db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.5))
    macros = 0
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            rect("macro", int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            macros += 1

    counts = {"free": 0, "used": 0}
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            state = "used" if row["state"] == "used" else "free"
            half = 0.6 if "SDF" in row["type"] else 0.35
            x, y = float(row["x_um"]), float(row["y_um"])
            rect(state, x - half, y - half, x + half, y + half)
            counts[state] += 1
    if not counts["free"] + counts["used"]:
        sys.exit("spares_picture: no spares in the list")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colors = {"die": 0x000000, "macro": 0x6a8fbf, "free": 0x909090, "used": 0xd01010}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        name = ["die", "macro", "free", "used"][layout.get_info(properties.layer_index()).layer]
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name in ("free", "used") else (1 if name == "die" else 5)
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 1400, 720)
    print(f"spares_picture: {counts['free']} free and {counts['used']} used spares, {macros} macros, in {args.out}")


if __name__ == "__main__":
    main()
