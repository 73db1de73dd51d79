#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PLACEMENT = ("PLACED", "FIXED", "COVER")
ORIENTS = ("N", "S", "FN", "FS")


class Failure(Exception):
    pass


def cell_widths(lefs):
    widths = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(lef).read_text(), re.S | re.M):
            widths[name] = (float(width), float(height))
    if not widths:
        raise Failure("no cell sizes in the LEF files")
    return widths


def read_rows(text):
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+\s*;", text, re.M)
    if not rows:
        raise Failure("DEF has no ROW with a STEP")
    steps = {int(step) for _, _, step in rows}
    if len(steps) != 1:
        raise Failure(f"rows have several site widths ({', '.join(map(str, sorted(steps)))})")
    return steps.pop()


def read_components(text, sizes, dbu):
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise Failure("DEF has no COMPONENTS section")
    cells, others = [], 0
    for entry in found.group(2).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"can't parse component '{' '.join(words)[:80]}'")
        name, master = words[1], words[2]
        if not STANDARD_CELL.search(master):
            others += 1
            continue
        places = [index for index, word in enumerate(words) if word in PLACEMENT]
        if len(places) != 1 or words[places[0] + 1:places[0] + 2] != ["("] or words[places[0] + 4:places[0] + 5] != [")"]:
            raise Failure(f"can't parse the placement of {name}")
        try:
            x, y = int(words[places[0] + 2]), int(words[places[0] + 3])
            orient = words[places[0] + 5]
        except (ValueError, IndexError):
            raise Failure(f"can't parse the placement of {name}")
        if orient not in ORIENTS:
            raise Failure(f"{name} has orientation {orient}, which no row allows")
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
        width, height = (round(size * dbu) for size in sizes[master])
        cells.append((name, master, x, y, x + width, y + height))
    heights = {cell[5] - cell[3] for cell in cells}
    if len(heights) > 1:
        raise Failure(f"standard cells of {len(heights)} heights, and rows are checked as single-height")
    if len(cells) + others != int(found.group(1)):
        raise Failure(f"DEF declares {found.group(1)} components and lists {len(cells) + others}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for cell widths")
    parser.add_argument("--rules", required=True, help="rules.json of the manufacturability rules")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.rules, *args.lef]:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        padding = json.loads(Path(args.rules).read_text()).get("padding") or {}
        padded = set(padding.get("cells") or [])
        if not padded or "sites_left" not in padding or "sites_right" not in padding:
            raise Failure(f"{args.rules} has no padding rule")
        text = Path(args.def_file).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise Failure("DEF has no UNITS")
        dbu = int(units.group(1))
        site = read_rows(text)
        cells = read_components(text, cell_widths(args.lef), dbu)
    except (Failure, OSError, UnicodeDecodeError, ValueError) as failure:
        print(f"PADDING CHECK FAIL {failure}")
        return 1

    # logic cells of each row, sorted by their left edge
    rows = defaultdict(list)
    widest = 0
    for cell in cells:
        name, master, x1, y1, x2, y2 = cell
        if not master.startswith(PHYSICAL):
            rows[y1].append(cell)
            widest = max(widest, x2 - x1)
    for row in rows.values():
        row.sort(key=lambda cell: cell[2])
    starts = {y: [cell[2] for cell in row] for y, row in rows.items()}

    def intruders(y, band_left, band_right, own):
        row = rows.get(y, [])
        last = bisect.bisect_left(starts.get(y, []), band_right)
        first = bisect.bisect_left(starts.get(y, []), band_left - widest)
        return [cell for cell in row[first:last] if cell[0] != own and cell[4] > band_left]

    left = padding["sites_left"] * site
    right = padding["sites_right"] * site
    checked, faults = 0, []
    masters = set()
    for name, master, x1, y1, x2, y2 in cells:
        if master not in padded:
            continue
        checked += 1
        masters.add(master)
        for side, band in (("left", (x1 - left, x1)), ("right", (x2, x2 + right))):
            if band[0] == band[1]:
                continue
            for other in intruders(y1, band[0], band[1], name):
                faults.append((name, master, x1, y1, side, other[0], other[1]))

    print(f"{Path(args.def_file).name}: {checked} padded instances of {len(masters)} masters, "
          f"{padding['sites_left']} site left and {padding['sites_right']} site right of each, site {site / dbu:g} um")
    if not checked:
        print("PADDING CHECK FAIL no padded instance found")
        return 1
    for name, master, x, y, side, other, other_master in faults[:10]:
        print(f"  {name} ({master}) at ({x / dbu:.3f} {y / dbu:.3f}): {other} ({other_master}) in its {side} padding")
    if faults:
        print(f"PADDING CHECK FAIL a logic cell in the padding of {len({fault[0] for fault in faults})} of {checked} padded instances "
              f"({len(faults)} bands)")
        return 1
    print(f"PADDING CHECK PASS only physical cells in the padding of {checked} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
