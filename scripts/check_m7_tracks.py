#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db


class Failure(Exception):
    pass


def layer_map(lyt):
    found = re.search(r"<layer-map>layer_map\(([^<]+)\)</layer-map>", Path(lyt).read_text())
    if not found:
        raise Failure(f"no layer map in {lyt}")
    layers = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, _, number = entry.partition(":")
        layer, _, datatype = number.strip().partition("/")
        layers[name.strip()] = (int(layer), int(datatype))
    return layers


def m7_direction(tech_lef):
    found = re.search(r"^LAYER M7\s*$(.*?)^END M7", Path(tech_lef).read_text(), re.S | re.M)
    direction = found and re.search(r"DIRECTION\s+(\w+)", found.group(1))
    if not direction:
        raise Failure(f"no direction for M7 in {tech_lef}")
    return direction.group(1)


def die_outline(def_file, dbu):
    text = Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not units or not die:
        raise Failure(f"{def_file} has no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1)) / dbu
    points = [db.Point(round(int(x) * scale), round(int(y) * scale)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        return db.Region(db.Box(points[0], points[1]))
    if len(points) < 4:
        raise Failure(f"can't parse DIEAREA of {def_file}")
    return db.Region(db.Polygon(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's technology file with its layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True, help="rules.json of the manufacturability rules")
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA is the outline")
    args = parser.parse_args()

    try:
        for path in [args.gds, args.lyt, args.tech_lef, args.rules] + ([args.def_file] if args.def_file else []):
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        rule = json.loads(Path(args.rules).read_text()).get("reserved_m7")
        if not rule or rule.get("layer") != "M7":
            raise Failure(f"{args.rules} has no reserved M7 rule")
        layers = layer_map(args.lyt)
        if "M7" not in layers:
            raise Failure(f"{args.lyt} maps no M7 layer")
        m7_layers = sorted(number for name, number in layers.items() if name == "M7" or (name.startswith("M7.") and name != "M7.LABEL"))
        vertical = m7_direction(args.tech_lef) == "VERTICAL"

        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{args.gds} has {len(tops)} top cells")
        top = tops[0]
        dbu = layout.dbu

        # outline from the DEF, else the boundary layer, else the top cell
        if args.def_file:
            outline = die_outline(args.def_file, dbu)
            source = "DIEAREA"
        else:
            outline = db.Region()
            for name in ("BOUNDARY", "DIEAREA"):
                index = layout.find_layer(*layers[name]) if name in layers else None
                if index is not None:
                    outline += db.Region(top.begin_shapes_rec(index))
            source = "boundary layer"
            if outline.is_empty():
                outline = db.Region(top.bbox())
                source = "top cell extent"
        outline.merge()
        extent = outline.bbox()

        metal = db.Region()
        for number in m7_layers:
            index = layout.find_layer(*number)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        metal.merge()

        # reserved strips one track wide, on every fourth track counted from the die origin
        offset = round(rule["offset_um"] / dbu)
        pitch = round(rule["pitch_um"] / dbu)
        half = round(rule["width_um"] / dbu / 2)
        low, high = (extent.left, extent.right) if vertical else (extent.bottom, extent.top)
        first = max(0, -(-(low - offset - half) // pitch))
        reserved = db.Region()
        centres = range(offset + first * pitch, high + half, pitch)
        for centre in centres:
            if vertical:
                reserved.insert(db.Box(centre - half, extent.bottom, centre + half, extent.top))
            else:
                reserved.insert(db.Box(extent.left, centre - half, extent.right, centre + half))
        reserved &= outline
    except (Failure, OSError, RuntimeError, KeyError, ValueError) as failure:
        print(f"M7 CHECK FAIL {failure}")
        return 1

    overlaps = (metal & reserved).merged()
    print(f"{Path(args.gds).name}: top cell {top.name}, outline from {source} {extent.width() * dbu:.3f} x {extent.height() * dbu:.3f} um, "
          f"M7 layers {', '.join(f'{l}/{d}' for l, d in m7_layers)}, {metal.count()} M7 shapes, {len(centres)} reserved tracks "
          f"at {rule['offset_um']} + {rule['pitch_um']} k um")
    if metal.is_empty():
        print("M7 CHECK FAIL no M7 shape in the layout, so the layer map or the GDS is not the one expected")
        return 1
    if overlaps.count():
        for box in list(overlaps.each())[:10]:
            print(f"  M7 on a reserved track at {box.bbox().to_dtype(dbu)}")
        print(f"M7 CHECK FAIL {overlaps.count()} M7 shapes overlap reserved tracks")
        return 1
    print("M7 CHECK PASS no M7 shape overlaps a reserved track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
