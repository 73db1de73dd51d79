#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_c(\d+)_low$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PLACEMENT = ("PLACED", "FIXED", "COVER", "FIRM")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CATEGORIES = ("count", "mix", "pitch", "ties", "clock", "chains")
SHOWN = 8


class Failure(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", name]:
                name = None
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


def section(text, name):
    found = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not found:
        raise Failure(f"DEF has no {name} section")
    entries = [entry.strip() for entry in found.group(2).split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(found.group(1)):
        raise Failure(f"DEF declares {found.group(1)} {name} and lists {len(entries)}")
    return entries


class Design:
    def __init__(self, path, masters):
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise Failure("DEF has no UNITS")
        self.dbu = int(units.group(1))
        self.masters = masters
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;",
                                            text, re.M):
            self.rows.append((int(x), int(y), int(x) + int(count) * int(step)))
        if not self.rows:
            raise Failure("DEF has no ROW with a STEP")
        self.components = {}
        for entry in section(text, "COMPONENTS"):
            words = entry.replace("(", " ( ").replace(")", " ) ").split()
            if words[0] != "-" or len(words) < 3:
                raise Failure(f"can't parse component '{entry[:80]}'")
            place = None
            for index, word in enumerate(words):
                if word in PLACEMENT:
                    try:
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    except (ValueError, IndexError):
                        raise Failure(f"can't parse the placement of {words[1]}")
            self.components[words[1]] = (words[2], place)
        self.ports = {}
        for entry in section(text, "PINS"):
            words = entry.split()
            net = words[words.index("NET") + 1] if "NET" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.ports[words[1]] = (net, direction)
        self.nets = {}
        self.pin_net = {}
        for entry in section(text, "NETS"):
            head = entry.split("+", 1)[0]
            words = head.split()
            if words[0] != "-" or len(words) < 2:
                raise Failure(f"can't parse net '{entry[:80]}'")
            connections = CONNECTION.findall(head)
            if head.count("(") != len(connections):
                raise Failure(f"can't parse the connections of net {words[1]}")
            self.nets[words[1]] = connections
            for connection in connections:
                self.pin_net[connection] = words[1]
        self.split = {}

    def master_of(self, instance):
        master = self.components[instance][0]
        if master not in self.masters:
            raise Failure(f"no LEF for {master}")
        return self.masters[master]

    def pins(self, instance, direction):
        return [pin for pin, info in self.master_of(instance)["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def drivers_and_loads(self, net):
        if net not in self.split:
            drivers, loads = [], []
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN":
                    port = self.ports.get(pin)
                    if port is None:
                        raise Failure(f"net {net} names port {pin}, which the DEF does not list")
                    (drivers if port[1] == "INPUT" else loads).append((instance, pin))
                    continue
                if instance not in self.components:
                    raise Failure(f"net {net} names instance {instance}, which the DEF does not list")
                info = self.master_of(instance)["pins"].get(pin)
                if info is None:
                    raise Failure(f"net {net} names pin {pin} of {instance}, which its LEF lacks")
                (drivers if info["direction"] == "OUTPUT" else loads).append((instance, pin))
            self.split[net] = (drivers, loads)
        return self.split[net]

    def cell_centre(self, instance):
        master, place = self.components[instance]
        width, height = self.master_of(instance)["size"]
        return place[0] / self.dbu + width / 2, place[1] / self.dbu + height / 2

    def trace_back(self, net, through_gates):
        # from a net to the port that drives it, through repeaters (and clock gates if asked)
        for _ in range(64):
            if net is None:
                return None, "an unconnected pin"
            drivers, _ = self.drivers_and_loads(net)
            if len(drivers) != 1:
                return None, f"net {net} with {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, None
            master = self.components[instance][0]
            if REPEATER.match(master):
                net = self.pin_net.get((instance, "A"))
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net.get((instance, "CLK"))
            else:
                return None, f"{instance} ({master})"
        return None, "a path of more than 64 cells"

    def terminals(self, net):
        # loads of a net, followed through repeaters
        found, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.drivers_and_loads(net)[1]:
                if instance != "PIN" and REPEATER.match(self.components[instance][0]):
                    queue.extend(self.pin_net.get((instance, output)) for output in self.pins(instance, "OUTPUT"))
                else:
                    found.append((instance, pin))
        return found


class Checker:
    def __init__(self, design, rule):
        self.design = design
        self.rule = rule
        self.faults = defaultdict(list)
        self.notes = []
        self.state = {}

    def fault(self, category, text):
        self.faults[category].append(text)

    def run(self):
        self.find_clusters()
        self.check_mix()
        self.find_ties()
        self.classify()
        self.check_count()
        self.check_pitch()
        self.check_ties()
        self.check_clock()
        self.check_chains()

    def find_clusters(self):
        self.clusters = defaultdict(dict)
        for name in self.design.components:
            found = SPARE_NAME.match(name)
            if found:
                self.clusters[int(found.group(1))][found.group(2)] = name
        if not self.clusters:
            raise Failure("no spare cells (spare_cNNN_KIND) in the DEF")
        self.spares = {name: (index, kind) for index, kinds in self.clusters.items() for kind, name in kinds.items()}
        for name in self.spares:
            if self.design.components[name][1] is None:
                self.fault("count", f"{name} is not placed")

    def check_mix(self):
        cluster = self.rule["cluster"]
        gates = Counter(cluster["gates"])
        expected = {f"flop{index}" for index in range(cluster["flops"])}
        expected |= {f"gate{index:02d}" for index in range(sum(gates.values()))}
        expected |= {"tiehi", "tielo"}
        fixed = {"tiehi": [cluster["tie_high"]], "tielo": [cluster["tie_low"]]}
        flop = cluster["flop"] if isinstance(cluster["flop"], list) else [cluster["flop"]]
        fixed.update({f"flop{index}": flop for index in range(cluster["flops"])})
        for index, kinds in sorted(self.clusters.items()):
            prefix = f"spare_c{index:03d}"
            for kind in sorted(expected - set(kinds)):
                self.fault("mix", f"cluster {index} lacks {prefix}_{kind}")
            for kind in sorted(set(kinds) - expected):
                self.fault("mix", f"cluster {index} holds {kinds[kind]}, which the rule does not name")
            for kind, masters in fixed.items():
                found = self.design.components[kinds[kind]][0] if kind in kinds else masters[0]
                if found not in masters:
                    self.fault("mix", f"{kinds[kind]} is {found}, the rule gives {' or '.join(masters)}")
            held = Counter(self.design.components[name][0] for kind, name in kinds.items() if kind.startswith("gate"))
            for master in sorted(set(held) | set(gates)):
                if held[master] != gates[master]:
                    self.fault("mix", f"cluster {index} holds {held[master]} {master} where the rule has {gates[master]}")

    def find_ties(self):
        design = self.design
        self.own_tie = {}
        self.tie_nets = {net for net in design.nets if TIE_NET.match(net)}
        for index, kinds in self.clusters.items():
            net = None
            if "tielo" in kinds:
                outputs = design.pins(kinds["tielo"], "OUTPUT")
                net = design.pin_net.get((kinds["tielo"], outputs[0])) if outputs else None
            if net is None and f"spare_c{index:03d}_low" in design.nets:
                net = f"spare_c{index:03d}_low"
            self.own_tie[index] = net
            if net:
                self.tie_nets.add(net)

    def classify(self):
        # a spare is used when an input is on a net other than a tie or an output drives a load
        design = self.design
        scan = {("PIN", port) for port in design.ports if port.startswith("scan_out")}
        for name, (index, kind) in self.spares.items():
            used = False
            if kind.startswith("flop"):
                data = design.pin_net.get((name, "D"))
                loads = design.terminals(design.pin_net.get((name, "QN")))
                used = (data is not None and data not in self.tie_nets) or \
                    any(pin != "SI" and (instance, pin) not in scan for instance, pin in loads)
            elif kind == "tielo":
                net = self.own_tie[index]
                used = any(instance == "PIN" or instance not in self.spares for instance, _ in design.nets.get(net, []))
            else:
                for pin in design.pins(name, "INPUT"):
                    net = design.pin_net.get((name, pin))
                    used |= net is not None and net not in self.tie_nets
                for pin in design.pins(name, "OUTPUT"):
                    net = design.pin_net.get((name, pin))
                    used |= net is not None and bool(design.drivers_and_loads(net)[1])
            self.state[name] = "used" if used else "free"

    def check_count(self):
        design = self.design
        share = self.rule["share"]
        own = [master for name, (master, _) in design.components.items() if name not in self.spares]
        flops = sum(1 for master in own if FLOP.match(master))
        logic = sum(1 for master in own if STANDARD_CELL.search(master) and not FLOP.match(master) and not PHYSICAL.match(master))
        spare_flops = sum(1 for _, kind in self.spares.values() if kind.startswith("flop"))
        spare_gates = sum(1 for _, kind in self.spares.values() if kind.startswith("gate"))
        used = Counter(self.state.values())["used"]
        self.notes.append(f"{len(self.clusters)} clusters, {len(self.spares)} spare cells, {used} used")
        if not flops:
            raise Failure("the DEF holds no flops besides the spares")
        for what, count, base, target, basis in (
                ("flops", spare_flops, flops, share["flops_pct"], f"the design's {flops} flops"),
                ("gates", spare_gates, share["logic_cells"], share["gates_pct"],
                 f"{share['logic_cells']} logic cells ({100.0 * spare_gates / logic:.2f}% of the {logic} in this DEF)")):
            low, high = (target * (1 + sign * share["tolerance_pct"] / 100) for sign in (-1, 1))
            percent = 100.0 * count / base
            self.notes.append(f"{count} spare {what}, {percent:.2f}% of {basis}, rule {low:.2f}% to {high:.2f}%")
            if not low <= percent <= high:
                self.fault("count", f"{count} spare {what} are {percent:.2f}% of {basis}, outside {low:.2f}% to {high:.2f}%")

    def check_pitch(self):
        grid = self.rule["grid"]
        centres = {}
        for index, kinds in self.clusters.items():
            points = [self.design.cell_centre(name) for name in kinds.values() if self.design.components[name][1]]
            if points:
                centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if len(centres) < 3:
            self.fault("pitch", f"{len(centres)} placed clusters, too few for a grid")
            return
        nearest = sorted(min(math.dist(centre, other) for key, other in centres.items() if key != index)
                         for index, centre in centres.items())
        pitch = nearest[len(nearest) // 2]
        fits = [fit_axis([centre[axis] for centre in centres.values()], pitch, grid["centre_um"]) for axis in (0, 1)]
        (x0, x_pitch), (y0, y_pitch) = fits
        if abs(x_pitch - y_pitch) > grid["square_um"]:
            self.fault("pitch", f"the grid is not square, pitch {x_pitch:.3f} um in x and {y_pitch:.3f} um in y")
        pitch = (x_pitch + y_pitch) / 2
        self.notes.append(f"grid pitch {pitch:.3f} um, first point ({x0:.3f} {y0:.3f}), rule {grid['pitch_um'][0]:g} to {grid['pitch_um'][1]:g} um")
        if not grid["pitch_um"][0] <= pitch <= grid["pitch_um"][1]:
            self.fault("pitch", f"grid pitch {pitch:.3f} um lies outside {grid['pitch_um'][0]:g} to {grid['pitch_um'][1]:g} um")

        nodes = {}
        worst = 0.0
        for index, (x, y) in sorted(centres.items()):
            column, row = round((x - x0) / x_pitch), round((y - y0) / y_pitch)
            node = (x0 + column * x_pitch, y0 + row * y_pitch)
            offset = math.dist((x, y), node)
            worst = max(worst, offset)
            if offset > grid["centre_um"]:
                self.fault("pitch", f"cluster {index} has its centre at ({x:.2f} {y:.2f}), {offset:.2f} um from grid point "
                                    f"({node[0]:.2f} {node[1]:.2f}), more than {grid['centre_um']:g} um")
            if (column, row) in nodes:
                self.fault("pitch", f"clusters {nodes[(column, row)]} and {index} share grid point ({node[0]:.2f} {node[1]:.2f})")
            nodes[(column, row)] = index
        self.notes.append(f"cluster centres lie at most {worst:.2f} um from their grid points")
        self.check_reach(nodes, x0, y0, x_pitch, y_pitch)

    def check_reach(self, nodes, x0, y0, x_pitch, y_pitch):
        # Grid points are skipped along the side of a macro's keep-out, so a row point there can lie two grid
        # points along and one across from the nearest cluster. The reach is the diagonal of two grid cells.
        pitch = (x_pitch + y_pitch) / 2
        reach = pitch * math.sqrt(5)
        span = math.ceil(reach / pitch) + 1
        dbu = self.design.dbu
        levels = sorted({row[1] for row in self.design.rows})
        height = min((top - bottom for bottom, top in zip(levels, levels[1:])), default=0) / dbu
        worst, where, far = 0.0, None, []
        for x_start, y, x_end in self.design.rows:
            row_y = y / dbu + height / 2
            steps = max(1, math.ceil((x_end - x_start) / dbu))
            for step in range(steps + 1):
                x = min(x_start / dbu + step, x_end / dbu)
                column, row = round((x - x0) / x_pitch), round((row_y - y0) / y_pitch)
                best = math.inf
                for dx in range(-span, span + 1):
                    for dy in range(-span, span + 1):
                        if (column + dx, row + dy) in nodes:
                            best = min(best, math.dist((x, row_y), (x0 + (column + dx) * x_pitch, y0 + (row + dy) * y_pitch)))
                if best > worst:
                    worst, where = best, (x, row_y)
                if best > reach:
                    far.append((x, row_y, best))
        self.notes.append(f"every row point lies within {worst:.2f} um of a cluster's grid point, at most "
                          f"({where[0]:.2f} {where[1]:.2f}), reach {reach:.2f} um")
        if far:
            x, y, distance = max(far, key=lambda point: point[2])
            self.fault("pitch", f"{len(far)} row points lie farther than {reach:.2f} um from every cluster, "
                                f"the farthest {distance:.2f} um at ({x:.2f} {y:.2f})")

    def check_ties(self):
        design = self.design
        for index, kinds in sorted(self.clusters.items()):
            net = self.own_tie[index]
            name = f"spare_c{index:03d}_low"
            if net is None:
                self.fault("ties", f"cluster {index} has no low tie net")
                continue
            if net != name:
                self.fault("ties", f"the low tie of cluster {index} drives net {net}, not {name}")
            drivers, _ = design.drivers_and_loads(net)
            expected = [(kinds["tielo"], pin) for pin in design.pins(kinds["tielo"], "OUTPUT")] if "tielo" in kinds else []
            if not expected or drivers != expected:
                shown = ", ".join(f"{instance} {pin}" for instance, pin in drivers) or "nothing"
                self.fault("ties", f"net {net} is driven by {shown}, not by spare_c{index:03d}_tielo alone")
            if "tiehi" not in kinds:
                self.fault("ties", f"cluster {index} has no TIEHI")
            for kind, spare in sorted(kinds.items()):
                if self.state[spare] == "used" or kind in ("tiehi", "tielo"):
                    continue
                pins = ["D"] if kind.startswith("flop") else design.pins(spare, "INPUT")
                for pin in pins:
                    found = design.pin_net.get((spare, pin))
                    if found is None:
                        self.fault("ties", f"input {pin} of free {spare} is unconnected")
                    elif found != net:
                        self.fault("ties", f"input {pin} of free {spare} is on {found}, not on its own tie {net}")

    def check_clock(self):
        clock = self.rule["scan"]["clock"]
        for name, (index, kind) in sorted(self.spares.items()):
            if not kind.startswith("flop"):
                continue
            root, stop = self.design.trace_back(self.design.pin_net.get((name, "CLK")), through_gates=True)
            if root != clock:
                self.fault("clock", f"CLK of {name} traces back to " + (f"port {root}" if root else stop) + f", not to port {clock}")

    def check_chains(self):
        design = self.design
        scan = self.rule["scan"]
        first, last = scan["chains"]
        chain_of, stops = {}, {}
        inputs = sorted(int(found.group(1)) for found in (re.fullmatch(r"scan_in\[(\d+)\]", port) for port in design.ports) if found)
        if not inputs:
            raise Failure("the DEF has no scan_in ports")
        for chain in inputs:
            net, length = design.ports[f"scan_in[{chain}]"][0], 0
            while net is not None:
                ends = design.terminals(net)
                if ("PIN", f"scan_out[{chain}]") in ends:
                    break
                following = [instance for instance, pin in ends if pin == "SI" and instance != "PIN"]
                if len(following) != 1 or following[0] in chain_of:
                    stops[chain] = f"{len(following)} scan inputs" if len(following) != 1 else f"{following[0]} a second time"
                    break
                chain_of[following[0]] = (chain, length)
                length += 1
                net = design.pin_net.get((following[0], "QN"))
            else:
                stops[chain] = "an unconnected scan output"
            if chain in stops:
                stops[chain] = f"scan chain {chain} meets {stops[chain]} after {length} flops (net {net}), short of scan_out[{chain}]"

        flops = [name for name, (_, kind) in sorted(self.spares.items()) if kind.startswith("flop")]
        holding = Counter(chain_of[name][0] for name in flops if name in chain_of)
        for chain, message in sorted(stops.items()):
            self.fault("chains", message)
        for name in flops:
            source, stop = design.trace_back(design.pin_net.get((name, "SE")), through_gates=False)
            if source != scan["enable"]:
                self.fault("chains", f"SE of {name} traces back to " + (f"port {source}" if source else stop) + f", not to port {scan['enable']}")
            if name not in chain_of:
                self.fault("chains", f"{name} is on no scan chain")
            elif not first <= chain_of[name][0] <= last:
                self.fault("chains", f"{name} is in scan chain {chain_of[name][0]}, outside chains {first} to {last}")
        self.notes.append(f"spare flops in scan chains {', '.join(f'{chain}:{count}' for chain, count in sorted(holding.items()))}")

    def write_csv(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "cluster", "type", "x_um", "y_um", "orientation", "state"])
            for name, (index, _) in sorted(self.spares.items()):
                master, place = self.design.components[name]
                x, y, orientation = place if place else (None, None, "")
                writer.writerow([name, index, master, "" if x is None else f"{x / self.design.dbu:.3f}",
                                 "" if y is None else f"{y / self.design.dbu:.3f}", orientation, self.state.get(name, "")])


def fit_axis(values, pitch, tolerance):
    # least squares of a value against its grid index, refitted without the values far off the grid
    origin = min(values)
    for _ in range(4):
        pairs = [(round((value - origin) / pitch), value) for value in values]
        kept = [(index, value) for index, value in pairs if abs(value - origin - index * pitch) <= max(tolerance, pitch / 4)]
        kept = kept if len({index for index, _ in kept}) > 1 else pairs
        if len({index for index, _ in kept}) < 2:
            return origin, pitch
        mean_index = sum(index for index, _ in kept) / len(kept)
        mean_value = sum(value for _, value in kept) / len(kept)
        spread = sum((index - mean_index) ** 2 for index, _ in kept)
        pitch = sum((index - mean_index) * (value - mean_value) for index, value in kept) / spread
        origin = mean_value - pitch * mean_index
    return origin, pitch


def read_rule(path):
    if not Path(path).is_file():
        raise Failure(f"missing input {path}")
    rule = tomllib.loads(Path(path).read_text())
    try:
        for section_name, keys in (("cluster", ("flop", "flops", "tie_high", "tie_low", "gates")),
                                   ("share", ("flops_pct", "gates_pct", "logic_cells", "tolerance_pct")),
                                   ("grid", ("pitch_um", "centre_um", "square_um")), ("scan", ("clock", "enable", "chains"))):
            for key in keys:
                rule[section_name][key]
    except KeyError as missing:
        raise Failure(f"{path} lacks {missing}")
    return rule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the base")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pins and sizes")
    parser.add_argument("--rule", required=True, help="the array's rule (TOML)")
    parser.add_argument("--csv", help="hand-off list of the spare cells")
    args = parser.parse_args()

    try:
        rule = read_rule(args.rule)
        design = Design(args.def_file, read_lefs(args.lef))
        checker = Checker(design, rule)
        checker.run()
        if args.csv:
            checker.write_csv(args.csv)
    except (Failure, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as failure:
        print(f"SPARES CHECK FAIL could not run: {failure}")
        return 1

    print(f"{Path(args.def_file).name}:")
    for note in checker.notes:
        print(f"  {note}")
    if args.csv:
        print(f"  spare list in {args.csv}")
    total = 0
    for category in CATEGORIES:
        faults = checker.faults.get(category, [])
        total += len(faults)
        for text in faults[:SHOWN]:
            print(f"SPARES CHECK FAIL {category}: {text}")
        if len(faults) > SHOWN:
            print(f"SPARES CHECK FAIL {category}: {len(faults) - SHOWN} more faults like these")
    if total:
        print(f"SPARES CHECK FAIL {total} faults in {', '.join(category for category in CATEGORIES if checker.faults.get(category))}")
        return 1
    print(f"SPARES CHECK PASS count, mix, pitch, ties, clock and chains of {len(checker.clusters)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
