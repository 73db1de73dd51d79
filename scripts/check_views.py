#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from abstract_outline import Failure, block_outline, def_outline, layer_direction, outline_rects  # noqa: E402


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


def closing_brace(text, start):
    """Index of the brace that closes the group whose body begins at start."""
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            return brace.start()
    return None


def timing_groups(body):
    groups = []
    for found in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M):
        end = closing_brace(body, found.end())
        if end is None:
            raise Failure("a timing group is not closed")
        group = body[found.end():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', group)
        delays = []
        for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{([^}]*)\}", group):
            values = re.search(r"values\s*\(([^)]*)\)", table)
            if not values:
                raise Failure(f"a delay table without values: '{' '.join(table.split())}'")
            delays += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values.group(1))]
        groups.append((kind.group(1) if kind else None, related.group(1) if related else None, delays))
    return groups


def liberty_library(path):
    text = Path(path).read_text()
    first_cell = re.search(r"^\s*cell\s*\(", text, re.M)
    header = text[:first_cell.start()] if first_cell else text
    name = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', header, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)\s*;", header, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.eE+]+)\s*;", header, re.M)
    unit = re.search(r'^\s*time_unit\s*:\s*"([^"]+)"', header, re.M)
    if not (name and voltage and temperature and unit):
        raise Failure(f"{path} lacks the library name, nom_voltage, nom_temperature or time_unit ahead of its cells")
    return text, name.group(1), (float(voltage.group(1)), float(temperature.group(1))), unit.group(1)


def kit_conditions(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        header = handle.read(1 << 16)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)\s*;", header, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.eE+]+)\s*;", header, re.M)
    if not voltage or not temperature:
        raise Failure(f"{path} gives no nom_voltage or nom_temperature in its header")
    return float(voltage.group(1)), float(temperature.group(1))


def liberty_cell(path, design, text):
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise Failure(f"{path} has no cell {design}")
    end = closing_brace(text, start.end())
    if end is None:
        raise Failure(f"the cell {design} in {path} is not closed")
    cell = text[start.end():end]
    pins = {}
    arcs = Counter()
    unarced = []
    clocks = set()
    timing = {}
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
        name = group.group(2)
        pins[name] = direction
        timing[name] = timing_groups(body)
        kinds = [kind for kind, related, delays in timing[name]]
        if None in kinds:
            raise Failure(f"a timing group of pin {name} in {path} has no timing_type")
        arcs.update(kinds)
        if re.search(r"clock\s*:\s*true", body):
            clocks.add(name)
        elif not kinds:
            unarced.append(name)
    return pins, arcs, unarced, clocks, timing


def sdc_lines(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


# one port, braced or bare
PORT = r"\[get_ports\s+(?:\{\s*([^{}\s]+)\s*\}|([^\[\]{}\s]+))\s*\]"


def last_port(line):
    """The single port that ends an SDC line, or None."""
    found = re.search(PORT + r"\s*$", line)
    return (found.group(1) or found.group(2)) if found else None


def mode_constraints(path):
    """Clocks (name: period, port) and case settings (port: value) of an SDC."""
    clocks = {}
    cases = {}
    for line in sdc_lines(path):
        words = line.split()
        if words[0] == "create_generated_clock":
            raise Failure(f"{path} has a generated clock, which this check does not read: '{line}'")
        if words[0] == "create_clock":
            name = re.search(r"-name\s+\{?([^\s{}]+)\}?", line)
            period = re.search(r"-period\s+(\d+(?:\.\d*)?)\s", line)
            port = last_port(line)
            if not period or not port:
                raise Failure(f"can't read the clock in {path}: '{line}'")
            clocks[name.group(1) if name else port] = (float(period.group(1)), port)
        elif words[0] == "set_case_analysis":
            found = re.fullmatch(r"set_case_analysis\s+(\S+)\s+" + PORT, line)
            port = (found.group(2) or found.group(3)) if found else None
            if not port:
                raise Failure(f"can't read the case setting in {path}: '{line}'")
            cases[port] = found.group(1)
    if not clocks:
        raise Failure(f"{path} creates no clock")
    return clocks, cases


def port_delays(path):
    """The clocks that the SDC's input and output delays give each port, and every port it names."""
    delays = {}
    named = set()
    for line in sdc_lines(path):
        for group in re.findall(r"get_ports\s+\{([^}]*)\}", line):
            named.update(group.split())
        if line.split()[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}\s]+)\}\]", line)
            port = last_port(line)
            if not clock or not port:
                raise Failure(f"can't read the port delay in {path}: '{line}'")
            delays.setdefault(port, set()).add(clock.group(1))
    return delays, named


def def_pins(path):
    pins = {}
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            if line.startswith("PINS"):
                break
        else:
            raise Failure(f"{path} has no PINS section")
        for line in handle:
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                use = re.search(r"\+ USE (\w+)", line)
                if not direction:
                    raise Failure(f"can't read the DEF pin line '{line.strip()}'")
                if not (use and use.group(1) in ("POWER", "GROUND")):
                    pins[words[1]] = direction.group(1).lower()
        else:
            raise Failure(f"the PINS section of {path} is not closed")
    return design, pins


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
    parser.add_argument("--corners", nargs="+", required=True, help="corner names, the slowest first")
    parser.add_argument("--modes", nargs="+", required=True, metavar="MODE=SDC",
                        help="each mode with the constraints that define its clocks and case settings")
    parser.add_argument("--corner-libraries", nargs="+", required=True, metavar="CORNER=LIB",
                        help="a kit library of each corner, whose conditions its timing models must share")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, whose die is the L or its bounding box")
    parser.add_argument("--settings", required=True, help="flow settings that give the die and the notch")
    parser.add_argument("--rules", required=True, help="rules.json of the manufacturability rules")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pin-layers", nargs="+", default=["M3", "M4", "M5", "M6"])
    args = parser.parse_args()

    folder = Path(args.views)
    design = args.design
    failures = []
    try:
        modes = dict(item.split("=", 1) for item in args.modes)
        kit = dict(item.split("=", 1) for item in args.corner_libraries)
        if set(kit) != set(args.corners):
            raise Failure(f"--corner-libraries names {', '.join(sorted(kit))}, the corners are {', '.join(args.corners)}")

        # every view present and not empty, and nothing else
        files = [f"{design}.{kind}" for kind in ("gds", "lef", "v", "odb", "def")]
        files += [f"{design}_{mode}.sdc" for mode in modes]
        files += [f"{design}_{corner}_{mode}.lib" for corner in args.corners for mode in modes]
        files += [f"{design}_{corner}.spef" for corner in args.corners]
        for name in files:
            path = folder / name
            if not path.is_file():
                raise Failure(f"missing view {name} in {folder}")
            if path.stat().st_size == 0:
                raise Failure(f"empty view {name} in {folder}")
        for path in sorted(folder.iterdir()):
            if path.is_file() and path.name not in files:
                failures.append(f"{path.name} is no view of the list")
        with open(folder / f"{design}.gds", "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                raise Failure(f"{design}.gds does not begin with a GDS header record")
        # OpenDB's two magic words, little-endian
        with open(folder / f"{design}.odb", "rb") as handle:
            if handle.read(8) != b"EHTABDAN":
                raise Failure(f"{design}.odb does not begin with the database header")
        sizes = ", ".join(f"{name} {(folder / name).stat().st_size / 1e6:.1f} MB" for name in files)
        print(f"views: {sizes}")

        ports = netlist_ports(folder / f"{design}.v", design)
        print(f"{design}.v: {len(ports)} port bits, {sum(d == 'input' for d in ports.values())} in, "
              f"{sum(d == 'output' for d in ports.values())} out")

        # the routed DEF: same design, outline and ports
        def_design, placed_pins = def_pins(folder / f"{design}.def")
        if def_design != design:
            failures.append(f"{design}.def holds the design {def_design}")
        if def_outline(folder / f"{design}.def") != def_outline(args.def_file):
            failures.append(f"{design}.def has another DIEAREA than {args.def_file}")
        for name, direction in ports.items():
            if name not in placed_pins:
                failures.append(f"{design}.def lacks the pin {name}")
            elif placed_pins[name] != direction:
                failures.append(f"{design}.def gives {name} as {placed_pins[name]}, the netlist as {direction}")
        for name in placed_pins:
            if name not in ports:
                failures.append(f"{design}.def has the pin {name}, which the netlist lacks")
        print(f"{design}.def: {len(placed_pins)} signal pins")

        # the netlist's pins at the outline's edges, and no abstract shape beyond it
        pins, obstructions, scale = lef_macro(folder / f"{design}.lef", design)
        points, def_units = block_outline(args.def_file, args.settings)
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

        # each mode's constraints: its clocks, periods and case settings, no driving cell, only the netlist's ports
        mode_clocks = {}
        mode_delays = {}
        for mode, source in modes.items():
            name = f"{design}_{mode}.sdc"
            expected_clocks, expected_cases = mode_constraints(source)
            clocks, cases = mode_constraints(folder / name)
            delays, named = port_delays(folder / name)
            for clock, (period, port) in expected_clocks.items():
                if clock not in clocks:
                    failures.append(f"{name} lacks the clock {clock} of the {mode} mode")
                elif abs(clocks[clock][0] - period) > 1e-3 or clocks[clock][1] != port:
                    failures.append(f"{name} gives {clock} a period of {clocks[clock][0]:g} on {clocks[clock][1]}, "
                                    f"the {mode} mode {period:g} on {port}")
            for clock in clocks:
                if clock not in expected_clocks:
                    failures.append(f"{name} has the clock {clock}, which the {mode} mode lacks")
            for port in sorted(set(cases) | set(expected_cases)):
                if cases.get(port) != expected_cases.get(port):
                    failures.append(f"{name} holds {port} at {cases.get(port, 'no value')}, "
                                    f"the {mode} mode at {expected_cases.get(port, 'no value')}")
            if any(line.split()[0] == "set_driving_cell" for line in sdc_lines(folder / name)):
                failures.append(f"{name} has set_driving_cell, whose delay the timing models must not contain")
            unknown = sorted(port for port in named if port not in ports)
            if unknown:
                failures.append(f"{name} names {len(unknown)} ports that the netlist lacks, the first {unknown[0]}")
            mode_clocks[mode] = expected_clocks
            mode_delays[mode] = delays
            shown = ", ".join(f"{clock} {period:g}" for clock, (period, port) in sorted(clocks.items()))
            held = ", ".join(f"{port} {value}" for port, value in sorted(cases.items())) or "none"
            print(f"{name}: clocks {shown}; case settings {held}; {len(delays)} ports with delays")

        # each timing model: the netlist's ports, its corner's conditions, its mode's clocks
        clock_to_output = {}
        for corner in args.corners:
            conditions = kit_conditions(kit[corner])
            for mode in modes:
                name = f"{design}_{corner}_{mode}.lib"
                text, library, characterized, unit = liberty_library(folder / name)
                lib_pins, arcs, unarced, clock_pins, timing = liberty_cell(folder / name, design, text)
                if library != f"{design}_{corner}_{mode}":
                    failures.append(f"{name} names its library {library}, not {design}_{corner}_{mode}")
                if any(abs(a - b) > 1e-6 for a, b in zip(characterized, conditions)):
                    failures.append(f"{name} is characterized at {characterized[0]:g} V and {characterized[1]:g} C, "
                                    f"the {corner} libraries at {conditions[0]:g} V and {conditions[1]:g} C")
                for port, direction in ports.items():
                    if port not in lib_pins:
                        failures.append(f"{name} lacks the port {port}")
                    elif lib_pins[port] != direction:
                        failures.append(f"{name} gives {port} as {lib_pins[port]}, the netlist as {direction}")
                for port in lib_pins:
                    if port not in ports:
                        failures.append(f"{name} has the port {port}, which the netlist lacks")
                sources = {clock: port for clock, (period, port) in mode_clocks[mode].items()}
                if clock_pins != set(sources.values()):
                    failures.append(f"{name} has the clock pins {', '.join(sorted(clock_pins)) or 'none'}, "
                                    f"the {mode} mode clocks on {', '.join(sorted(sources.values()))}")
                worst = None
                for port, groups in timing.items():
                    allowed = {sources[clock] for clock in mode_delays[mode].get(port, ()) if clock in sources}
                    for kind, related, delays in groups:
                        if related is not None and related not in clock_pins:
                            failures.append(f"{name}: {port} has a {kind} arc from {related}, which is no clock pin")
                        elif related is not None and allowed and port not in clock_pins and related not in allowed:
                            failures.append(f"{name}: {port} has a {kind} arc from {related}, "
                                            f"the {mode} constraints time it on {', '.join(sorted(allowed))}")
                        if kind == "rising_edge" and delays:
                            worst = max(delays) if worst is None else max(worst, *delays)
                if worst is None:
                    failures.append(f"{name} has no clock-to-output arc")
                clock_to_output[corner, mode] = worst
                shown = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
                longest = "none" if worst is None else f"{worst:g} in units of {unit}"
                print(f"{name}: library {library} at {characterized[0]:g} V and {characterized[1]:g} C, "
                      f"{len(lib_pins)} pins, clocks {', '.join(sorted(clock_pins))}, "
                      f"longest clock-to-output {longest}; arcs: {shown}; "
                      f"pins without arcs: {', '.join(unarced) or 'none'}")

        # a model written with a slower corner's libraries loaded keeps that corner's clock-to-output
        for mode in modes:
            for slower, faster in zip(args.corners, args.corners[1:]):
                late, early = clock_to_output[slower, mode], clock_to_output[faster, mode]
                if late is not None and early is not None and not early < late:
                    failures.append(f"{design}_{faster}_{mode}.lib has a clock-to-output of {early:g}, "
                                    f"not below the {slower} corner's {late:g}")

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
    except (Failure, OSError, KeyError, ValueError, UnicodeDecodeError, EOFError) as failure:
        print(f"VIEWS CHECK FAIL {failure}")
        return 1

    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"VIEWS CHECK FAIL {len(failures)} faults, the first: {failures[0]}")
        return 1
    print(f"VIEWS CHECK PASS {len(files)} views of {design} for {len(args.corners)} corners and {len(modes)} modes, "
          f"{len(ports)} ports in the abstract, the routed DEF and each timing model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
