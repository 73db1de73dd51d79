#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from abstract_outline import Failure, def_outline, layer_direction, outline_rects  # noqa: E402


def expand(name, bus):
    if not bus:
        return [name]
    first, last = (int(value) for value in bus.split(":"))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def netlist_ports(path, design):
    text = Path(path).read_text()
    found = re.search(rf"^\s*module\s+{re.escape(design)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise Failure(f"{path} has no module {design}")
    ports = {}
    for statement in found.group(1).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declared = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+:\d+)\])?\s*(.*)", statement, re.S)
        for name in declared.group(3).replace(",", " ").split():
            for bit in expand(name, declared.group(2)):
                ports[bit] = declared.group(1)
    if not ports:
        raise Failure(f"no ports found in module {design} of {path}")
    return ports


def lef_macro(path, design):
    text = Path(path).read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(rf"^MACRO {re.escape(design)}$(.*?)^END {re.escape(design)}$", text, re.S | re.M)
    if not units or not macro:
        raise Failure(f"{path} has no units or no macro {design}")
    scale = int(units.group(1))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
                      "shapes": shapes(body, scale)}
    obstructions = re.search(r"^  OBS$(.*?)^  END$", macro.group(1), re.S | re.M)
    return pins, shapes(obstructions.group(1), scale) if obstructions else [], scale


def shapes(body, scale):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if len(words) != 5 or layer is None:
                raise Failure(f"can't parse the LEF line '{line.strip()}'")
            found.append((layer, tuple(round(float(value) * scale) for value in words[1:])))
        elif words[:1] == ["POLYGON"]:
            raise Failure(f"a LEF polygon, which this check does not read: '{line.strip()}'")
    return found


def liberty_cell(path, design):
    text = Path(path).read_text()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise Failure(f"{path} has no cell {design}")
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, start.end()):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            break
    if depth:
        raise Failure(f"the cell {design} in {path} is not closed")
    cell = text[start.end():brace.start()]
    pins = {}
    arcs = Counter()
    unarced = []
    groups = list(re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', cell, re.M))
    for number, group in enumerate(groups):
        end = groups[number + 1].start() if number + 1 < len(groups) else len(cell)
        body = cell[group.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        direction = direction.group(1) if direction else None
        if group.group(1) == "bus":
            if not any(g.group(1) == "pin" and g.group(2).startswith(group.group(2) + "[") for g in groups[number + 1:]):
                raise Failure(f"bus {group.group(2)} of {path} lists no bit pins, which this check does not read")
            continue
        pins[group.group(2)] = direction
        kinds = re.findall(r"timing_type\s*:\s*(\w+)", body)
        arcs.update(kinds)
        if not kinds and not re.search(r"clock\s*:\s*true", body):
            unarced.append(group.group(2))
    return pins, arcs, unarced


def edge_of(rect, outline):
    """The outline edge that the rectangle lies on, as its axis and position, or None."""
    left, bottom, right, top = rect
    count = len(outline)
    for index in range(count):
        (x1, y1), (x2, y2) = outline[index], outline[(index + 1) % count]
        if x1 == x2 and left <= x1 <= right and min(y1, y2) <= bottom and top <= max(y1, y2):
            return ("x", x1)
        if y1 == y2 and bottom <= y1 <= top and min(x1, x2) <= left and right <= max(x1, x2):
            return ("y", y1)
    return None


def overlaps_outside(rect, rects):
    """True when part of rect with area lies outside the union of rects."""
    pieces = [rect]
    for band in rects:
        remaining = []
        for left, bottom, right, top in pieces:
            b_left, b_bottom, b_right, b_top = band
            if b_left >= right or b_right <= left or b_bottom >= top or b_top <= bottom:
                remaining.append((left, bottom, right, top))
                continue
            if left < b_left:
                remaining.append((left, bottom, b_left, top))
            if b_right < right:
                remaining.append((b_right, bottom, right, top))
            middle_left, middle_right = max(left, b_left), min(right, b_right)
            if bottom < b_bottom:
                remaining.append((middle_left, bottom, middle_right, b_bottom))
            if b_top < top:
                remaining.append((middle_left, b_top, middle_right, top))
        pieces = remaining
    return bool(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--rules", required=True, help="rules.json of the manufacturability rules")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pin-layers", nargs="+", default=["M3", "M4", "M5", "M6"])
    args = parser.parse_args()

    folder = Path(args.views)
    design = args.design
    failures = []
    try:
        # every view present and not empty
        files = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.sdc"]
        files += [f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
        for name in files:
            path = folder / name
            if not path.is_file():
                raise Failure(f"missing view {path}")
            if path.stat().st_size == 0:
                raise Failure(f"empty view {path}")
        with open(folder / f"{design}.gds", "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                raise Failure(f"{design}.gds does not begin with a GDS header record")
        sizes = ", ".join(f"{name} {(folder / name).stat().st_size / 1e6:.1f} MB" for name in files)
        print(f"views: {sizes}")

        ports = netlist_ports(folder / f"{design}.v", design)
        print(f"{design}.v: {len(ports)} port bits, {sum(d == 'input' for d in ports.values())} in, "
              f"{sum(d == 'output' for d in ports.values())} out")

        # the netlist's pins at the outline's edges, and no abstract shape beyond it
        pins, obstructions, scale = lef_macro(folder / f"{design}.lef", design)
        points, def_units = def_outline(args.def_file)
        points = [(x * scale // def_units, y * scale // def_units) for x, y in points]
        outline = outline_rects(points)
        edges = Counter()
        for name, direction in ports.items():
            pin = pins.get(name)
            if pin is None:
                failures.append(f"{design}.lef lacks the pin {name}")
                continue
            if pin["direction"] != direction:
                failures.append(f"{design}.lef gives {name} as {pin['direction']}, the netlist as {direction}")
            placed = [edge_of(rect, points) for layer, rect in pin["shapes"] if layer in args.pin_layers]
            placed = [edge for edge in placed if edge]
            if not placed:
                failures.append(f"{design}.lef has no shape of {name} on {', '.join(args.pin_layers)} at the outline's edge")
            else:
                edges[placed[0]] += 1
        for name, pin in pins.items():
            if name not in ports and not pin["supply"]:
                failures.append(f"{design}.lef has the pin {name}, which the netlist lacks")
        for name, pin in pins.items():
            for layer, rect in pin["shapes"]:
                if overlaps_outside(rect, outline):
                    failures.append(f"{design}.lef: a shape of pin {name} on {layer} lies beyond the outline")
                    break
        outside = Counter(layer for layer, rect in obstructions if overlaps_outside(rect, outline))
        for layer, count in outside.items():
            failures.append(f"{design}.lef: {count} obstructions on {layer} lie beyond the outline")

        rule = json.loads(Path(args.rules).read_text())["reserved_m7"]
        vertical = layer_direction(args.tech_lef, rule["layer"]) == "VERTICAL"
        offset, pitch = round(rule["offset_um"] * scale), round(rule["pitch_um"] * scale)
        half = round(rule["width_um"] * scale / 2)
        closed = 0
        for layer, (left, bottom, right, top) in obstructions:
            if layer != rule["layer"]:
                continue
            low, high = (left, right) if vertical else (bottom, top)
            first = (low - half - offset) // pitch + 1
            if offset + first * pitch - half < high:
                closed += 1
        if closed:
            failures.append(f"{design}.lef: {closed} obstructions on {rule['layer']} cover reserved tracks")
        shown = ", ".join(f"{axis} = {value / scale:g} um {count}" for (axis, value), count in sorted(edges.items()))
        print(f"{design}.lef: {len(pins)} pins, {sum(p['supply'] for p in pins.values())} of them supplies, "
              f"{len(obstructions)} obstruction rectangles, signal pins by edge: {shown}")

        # the netlist's ports in each timing model, and no others
        for corner in args.corners:
            name = f"{design}_{corner}.lib"
            lib_pins, arcs, unarced = liberty_cell(folder / name, design)
            for port, direction in ports.items():
                if port not in lib_pins:
                    failures.append(f"{name} lacks the port {port}")
                elif lib_pins[port] != direction:
                    failures.append(f"{name} gives {port} as {lib_pins[port]}, the netlist as {direction}")
            for port in lib_pins:
                if port not in ports:
                    failures.append(f"{name} has the port {port}, which the netlist lacks")
            shown = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
            print(f"{name}: {len(lib_pins)} pins, arcs: {shown}; pins without arcs: {', '.join(unarced) or 'none'}")

        for corner in args.corners:
            name = f"{design}_{corner}.spef"
            marker = b"\n*D_NET "
            with open(folder / name, "rb") as handle:
                head = handle.read(1 << 16)
                nets = (b"\n" + head).count(marker)
                tail = head[-(len(marker) - 1):]
                for block in iter(lambda: handle.read(1 << 24), b""):
                    nets += (tail + block).count(marker)
                    tail = block[-(len(marker) - 1):]
            head = head.decode(errors="replace")
            if not re.search(rf'^\*DESIGN\s+"?{re.escape(design)}"?', head, re.M):
                failures.append(f"{name} names no design {design}")
            if not nets:
                failures.append(f"{name} holds no net")
            print(f"{name}: {nets} nets")
    except (Failure, OSError, KeyError, ValueError, UnicodeDecodeError) as failure:
        print(f"VIEWS CHECK FAIL {failure}")
        return 1

    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"VIEWS CHECK FAIL {len(failures)} faults, the first: {failures[0]}")
        return 1
    print(f"VIEWS CHECK PASS {len(files)} views of {design}, {len(ports)} ports in the abstract and in each timing model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
