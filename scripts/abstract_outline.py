#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def def_outline(def_file):
    with open(def_file) as handle:
        header = ""
        for line in handle:
            header += line
            if line.startswith("DIEAREA") or line.startswith("COMPONENTS"):
                break
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
    die = re.search(r"^DIEAREA(.*?);", header, re.M)
    if not units or not die:
        raise Failure(f"{def_file} has no UNITS or DIEAREA ahead of its components")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise Failure(f"can't parse the DIEAREA of {def_file}")
    return points, int(units.group(1))


def block_outline(def_file, settings):
    """The L of the flow's settings, in DEF units, once the DEF's die is found to be that L or its bounding box."""
    die, units = def_outline(def_file)
    text = Path(settings).read_text()
    values = {}
    for name in ("die_width", "die_height", "notch_x", "notch_y"):
        found = re.search(rf"^set {name} ([\d.]+)", text, re.M)
        if not found:
            raise Failure(f"{settings} has no {name}")
        values[name] = round(float(found.group(1)) * units)
    width, height, notch_x, notch_y = (values[name] for name in ("die_width", "die_height", "notch_x", "notch_y"))
    outline = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    if set(die) not in (set(outline), {(0, 0), (width, 0), (width, height), (0, height)}):
        raise Failure(f"the die of {def_file} is neither the L of {settings} nor its bounding box")
    return outline, units


def outline_rects(points):
    """Horizontal bands of a rectilinear outline, each split into the spans inside it."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    for (x1, y1), (x2, y2) in edges:
        if x1 != x2 and y1 != y2:
            raise Failure("the die outline is not rectilinear")
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def intersect(first, second):
    left, bottom = max(first[0], second[0]), max(first[1], second[1])
    right, top = min(first[2], second[2]), min(first[3], second[3])
    if left < right and bottom < top:
        return (left, bottom, right, top)
    return None


def open_tracks(rect, centres, half, vertical):
    """The parts of rect outside the strips centre +/- half, across the given direction."""
    low, high = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
    pieces = []
    start = low
    for centre in centres:
        if centre + half <= low or centre - half >= high:
            continue
        if centre - half > start:
            pieces.append((start, centre - half))
        start = max(start, centre + half)
    if start < high:
        pieces.append((start, high))
    if vertical:
        return [(a, rect[1], b, rect[3]) for a, b in pieces]
    return [(rect[0], a, rect[2], b) for a, b in pieces]


def layer_direction(tech_lef, name):
    found = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", Path(tech_lef).read_text(), re.S | re.M)
    direction = found and re.search(r"DIRECTION\s+(\w+)", found.group(1))
    if not direction:
        raise Failure(f"no direction for {name} in {tech_lef}")
    return direction.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF abstract as the router wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, whose die is the L or its bounding box")
    parser.add_argument("--settings", required=True, help="flow settings that give the die and the notch")
    parser.add_argument("--rules", required=True, help="rules.json of the manufacturability rules")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.abstract).read_text()
        points, def_units = block_outline(args.def_file, args.settings)
        lef_units = re.search(r"DATABASE MICRONS (\d+)", text)
        if not lef_units:
            raise Failure(f"{args.abstract} gives no database units")
        units = int(lef_units.group(1))
        points = [(x * units // def_units, y * units // def_units) for x, y in points]
        outline = outline_rects(points)

        macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
        if not macro:
            raise Failure(f"{args.abstract} has no macro")
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
        width, height = max(x for x, _ in points), max(y for _, y in points)
        if not size or (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) != (width, height):
            raise Failure(f"the macro's SIZE does not match the outline's extent {width / units} x {height / units} um")
        obstructions = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(2), re.S | re.M)
        if not obstructions:
            raise Failure(f"{args.abstract} has no OBS section")

        layers = {}
        layer = None
        for line in obstructions.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.setdefault(layer, [])
            elif words[:1] == ["RECT"] and layer and len(words) == 6:
                layers[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
            else:
                raise Failure(f"can't parse the obstruction line '{line.strip()}'")

        rule = json.loads(Path(args.rules).read_text()).get("reserved_m7")
        if not rule:
            raise Failure(f"{args.rules} has no reserved M7 rule")
        reserved = rule["layer"]
        vertical = layer_direction(args.tech_lef, reserved) == "VERTICAL"
        offset, pitch = round(rule["offset_um"] * units), round(rule["pitch_um"] * units)
        # a reserved track is kept open to the edge of its neighbouring tracks' wires, which is the spacing that a
        # wire on it needs from minimum-width block metal
        half = round((rule["track_pitch_um"] - rule["width_um"] / 2) * units)
        reach = width if vertical else height
        centres = range(offset, reach + half, pitch)
    except (Failure, OSError, KeyError, ValueError) as failure:
        print(f"ABSTRACT FAIL {failure}")
        return 1

    lines = ["  OBS"]
    counts = {}
    for name, rects in layers.items():
        kept = [piece for rect in rects for band in outline if (piece := intersect(rect, band))]
        if name == reserved:
            kept = [part for rect in kept for part in open_tracks(rect, centres, half, vertical)]
            # the strips between reserved tracks hold minimum-width wires and straps only; without this width a top
            # router takes them as wide metal and keeps the wide spacing from them, which closes the reserved tracks
            lines.append(f"    LAYER {name} DESIGNRULEWIDTH {rule['width_um']:g} ;")
        else:
            lines.append(f"    LAYER {name} ;")
        for rect in kept:
            lines.append("     RECT  " + " ".join(f"{value / units:.4f}".rstrip("0").rstrip(".") for value in rect) + " ;")
        counts[name] = len(kept)
    lines.append("  END")

    body = macro.group(2)
    body = body[:obstructions.start()] + "\n".join(lines) + "\n" + body[obstructions.end():]
    result = text[:macro.start(2)] + body + text[macro.end(2):]
    Path(args.out).write_text(result)

    shown = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"{Path(args.out).name}: outline of {len(points)} corners in {len(outline)} rectangles, "
          f"{len(centres)} reserved {reserved} tracks left open, obstruction rectangles by layer: {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
