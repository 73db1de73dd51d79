#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    # absolute LEF paths, since the technology file counts its own from the DEF's folder
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # macros become empty cells that the cell GDS fills in
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds_merge: no cell {args.top} in {args.def_file}")

    for path in args.gds:
        layout.read(path)

    # keep the design's own tree only, and stop on a cell that has no layout
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in output.each_cell():
        if cell.cell_index() == output_top.cell_index():
            continue
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"no layout, allowed: {cell.name}")
            else:
                empty.append(cell.name)
    if empty:
        for name in sorted(empty):
            print(f"no layout: {name}", file=sys.stderr)
        raise SystemExit(f"gds_merge: {len(empty)} cells have no layout")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    output.write(args.out, save)
    print(f"wrote {args.out}: {sum(1 for _ in output.each_cell())} cells, top {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
