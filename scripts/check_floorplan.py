#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

A file that is missing or can't be parsed fails the check, as a fault does.
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
CHAIN_COUNT = 16
REGISTER_CHAIN = 15
CHAIN_DOMAINS = {"clk_core": range(0, 15), "clk_reg": [REGISTER_CHAIN]}


class Failure(Exception):
    pass


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise Failure(f"DEF has no {name} section")
    return found.group(1)


def statements(body):
    for entry in body.split(";"):
        entry = entry.strip()
        if entry.startswith("-"):
            yield entry[1:].strip()


def points_after(words, start):
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        points.append((words[index + 1], words[index + 2]))
        index += 4
    return points, index


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"^DIEAREA(.*?);", text, re.M)
        if not units or not die:
            raise Failure("DEF has no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        words = tokens_of(die.group(1))
        self.die = [(int(x), int(y)) for x, y in points_after(words, 0)[0]]
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.components = self.read_components(section(text, "COMPONENTS"))
        self.pins = self.read_pins(section(text, "PINS"))
        self.nets, self.wires = self.read_nets(section(text, "NETS"))
        self.vias = self.read_vias(text)
        self.special = self.read_special(section(text, "SPECIALNETS"))
        self.blockages = self.read_blockages(text)

    @staticmethod
    def read_components(body):
        components = {}
        for entry in statements(body):
            words = tokens_of(entry)
            name, master = words[0], words[1]
            status, x, y, orient = None, None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
        return components

    @staticmethod
    def read_pins(body):
        pins = {}
        for entry in statements(body):
            words = tokens_of(entry)
            pin = {"net": None, "layer": None, "rect": None, "at": None, "direction": None}
            index = 1
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layer"] = words[index + 1]
                    corners, index = points_after(words, index + 2)
                    pin["rect"] = [int(value) for point in corners for value in point]
                    continue
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 1
            pins[words[0]] = pin
        return pins

    @staticmethod
    def read_nets(body):
        nets, wires = {}, []
        for entry in statements(body):
            head, _, routing = entry.partition("+ ROUTED")
            words = tokens_of(head)
            name = words[0]
            connections = []
            index = 1
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            nets[name] = connections
            if routing:
                for piece in re.split(r"\bNEW\b", routing):
                    layer = piece.split()[0] if piece.split() else None
                    wires.append((name, layer, piece))
        return nets, wires

    @staticmethod
    def read_vias(text):
        vias = {}
        found = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
        if not found:
            return vias
        for entry in statements(found.group(1)):
            words = tokens_of(entry)
            name = words[0]
            values = {}
            index = 1
            while index < len(words):
                word = words[index]
                if word in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                    values[word] = (int(words[index + 1]), int(words[index + 2]))
                    index += 3
                    continue
                if word == "ENCLOSURE":
                    values[word] = tuple(int(value) for value in words[index + 1:index + 5])
                    index += 5
                    continue
                if word == "LAYERS":
                    values[word] = tuple(words[index + 1:index + 4])
                    index += 4
                    continue
                index += 1
            rects = {}
            for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                rects.setdefault(match.group(1), []).append(tuple(int(value) for value in match.group(2, 3, 4, 5)))
            if "LAYERS" in values and "CUTSIZE" in values:
                rows, columns = values.get("ROWCOL", (1, 1))
                cut_x, cut_y = values["CUTSIZE"]
                space_x, space_y = values.get("CUTSPACING", (0, 0))
                bottom_x, bottom_y, top_x, top_y = values.get("ENCLOSURE", (0, 0, 0, 0))
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                bottom, _, top = values["LAYERS"]
                rects.setdefault(bottom, []).append((-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y))
                rects.setdefault(top, []).append((-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
            vias[name] = rects
        return vias

    def read_special(self, body):
        shapes = []
        for entry in statements(body):
            name = entry.split()[0]
            for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                words = tokens_of(piece)
                if not words:
                    continue
                layer, width = words[0], int(words[1])
                start = words.index("(") if "(" in words else len(words)
                points, end = points_after(words, start)
                via = words[end] if end < len(words) and words[end] not in ("+", ";") else None
                coordinates = []
                for x, y in points:
                    last = coordinates[-1] if coordinates else (0, 0)
                    coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if via:
                    x, y = coordinates[-1]
                    if via not in self.vias:
                        raise Failure(f"special net {name} uses via {via}, which the DEF does not define")
                    for via_layer, rects in self.vias[via].items():
                        for left, bottom, right, top in rects:
                            shapes.append((name, via_layer, (x + left, y + bottom, x + right, y + top)))
                    coordinates = coordinates[:-1]
                for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                    half = width // 2
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    shapes.append((name, layer, box))
            for match in re.finditer(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                shapes.append((name, match.group(1), tuple(int(value) for value in match.group(2, 3, 4, 5))))
        return shapes

    @staticmethod
    def read_blockages(text):
        found = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
        blockages = []
        if not found:
            return blockages
        for entry in statements(found.group(1)):
            words = tokens_of(entry)
            kind = "placement" if words[0] == "PLACEMENT" else words[1]
            corners = [index for index, word in enumerate(words) if word == "RECT"]
            for index in corners:
                points, _ = points_after(words, index + 1)
                blockages.append((kind, tuple(int(value) for point in points for value in point)))
        return blockages


class Lef:
    def __init__(self, paths):
        self.macros = {}
        for path in paths:
            name = None
            pin = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    self.macros[name] = {"class": None, "size": None, "pins": {}}
                elif name and words[0] == "CLASS" and pin is None and self.macros[name]["class"] is None:
                    self.macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    self.macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    self.macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    self.macros[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    self.macros[name]["pins"][pin]["use"] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def separation(box, other):
    return max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])


def inside(box, other):
    return other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]


def polygon_area(points):
    area = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def read_floorplan_settings(path):
    text = Path(path).read_text()
    places = {}
    queue = re.search(r"set queue_places \{(.*?)\n\}", text, re.S)
    injection = re.search(r"set injection_place \{([^}]*)\}", text)
    if not queue or not injection:
        raise Failure(f"{path}: no queue_places or injection_place")
    for link, x, y, orientation in re.findall(r"(\w+)\s+\{([\d.]+)\s+([\d.]+)\s+(\w+)\}", queue.group(1)):
        places[link] = (float(x), float(y), orientation)
    x, y, orientation = injection.group(1).split()
    places["injection"] = (float(x), float(y), orientation)
    figures = {}
    for name in ("die_width", "die_height", "notch_x", "notch_y", "notch_gap"):
        found = None
        for candidate in (text, Path(path).with_name("setup.tcl").read_text()):
            found = found or re.search(r"set %s ([\d.]+)" % name, candidate)
        if not found:
            raise Failure(f"no {name} in the flow's settings")
        figures[name] = float(found.group(1))
    return places, figures


def read_pin_order(path):
    lines = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 4:
            raise Failure(f"{path}:{number}: expected edge, from, to and ports")
        lines.append((words[0], float(words[1]), float(words[2]), words[3:]))
    return lines


class Checker:
    def __init__(self, args):
        self.args = args
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def run(self):
        self.design = Def(self.args.def_file)
        self.lef = Lef(self.args.lef)
        self.places, self.figures = read_floorplan_settings(self.args.floorplan)
        self.rules = json.loads(Path(self.args.rules).read_text())
        dbu = self.design.dbu
        self.notch = (round(self.figures["notch_x"] * dbu), round(self.figures["notch_y"] * dbu),
                      round(self.figures["die_width"] * dbu), round(self.figures["die_height"] * dbu))
        checks = [self.check_outline, self.check_utilization]
        if not self.args.utilization_only:
            checks += [self.check_notch, self.check_pins, self.check_macros, self.check_layers,
                       self.check_reserved_tracks, self.check_padding, self.check_scan]
        for check in checks:
            check()

    def check_outline(self):
        dbu = self.design.dbu
        width, height = self.figures["die_width"], self.figures["die_height"]
        # the die is the L's bounding box, and the notch is held by the keep-outs of check_notch
        expected = {(0, 0), (round(width * dbu), 0), (round(width * dbu), round(height * dbu)), (0, round(height * dbu))}
        if set(self.design.die) != expected:
            self.fault(f"die outline {self.design.die} is not the bounding box of the settings")

    def component_box(self, name, component):
        master = self.lef.macros.get(component["master"])
        if master is None or master["size"] is None:
            raise Failure(f"no LEF size for {component['master']}")
        width, height = (round(value * self.design.dbu) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def check_utilization(self):
        dbu = self.design.dbu
        core_margin = round(self.args.core_margin * dbu)
        width, height = round(self.figures["die_width"] * dbu), round(self.figures["die_height"] * dbu)
        core = [(core_margin, core_margin), (width - core_margin, core_margin),
                (width - core_margin, self.notch[1] - core_margin), (self.notch[0] - core_margin, self.notch[1] - core_margin),
                (self.notch[0] - core_margin, height - core_margin), (core_margin, height - core_margin)]
        core_area = polygon_area(core) / dbu ** 2
        cells = macros = 0.0
        for name, component in self.design.components.items():
            master = self.lef.macros.get(component["master"])
            if master is None:
                raise Failure(f"no LEF for {component['master']}")
            if master["class"] and master["class"].startswith("CORE SPACER"):
                continue
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macros += area
            else:
                cells += area
        utilization = 100.0 * (cells + macros) / core_area
        self.notes.append(f"utilization {utilization:.1f}% of the L-shaped core ({cells:.0f} um2 cells, "
                          f"{macros:.0f} um2 macros, {core_area:.0f} um2 core)")
        low, high = self.args.utilization
        if not low <= utilization <= high:
            self.fault(f"utilization {utilization:.1f}% lies outside {low}% to {high}%")

    def check_notch(self):
        for name, component in self.design.components.items():
            if component["status"] is None:
                self.fault(f"instance {name} is not placed")
                continue
            if overlaps(self.component_box(name, component), self.notch):
                self.fault(f"instance {name} lies in the notch")
        for name, pin in self.design.pins.items():
            if pin["at"] and pin["rect"]:
                x, y, _ = pin["at"]
                box = (x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3])
                if overlaps(box, self.notch):
                    self.fault(f"pin {name} lies in the notch")
        for net, layer, box in self.design.special:
            if overlaps(box, self.notch):
                self.fault(f"{net} shape on {layer} lies in the notch")
                break
        for net, layer, piece in self.design.wires:
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", piece):
                if overlaps((int(x), int(y), int(x) + 1, int(y) + 1), self.notch):
                    self.fault(f"net {net} is routed in the notch on {layer}")
                    break
        # routing blockages cover the notch from at most a gap inside it, and keep that gap from every pin
        gap = round(self.figures["notch_gap"] * self.design.dbu)
        inner = (self.notch[0] + gap, self.notch[1] + gap, self.notch[2], self.notch[3])
        routing_layers = {f"M{level}" for level in range(1, 10)}
        kinds = set()
        for kind, box in self.design.blockages:
            if kind == "placement" and inside(self.notch, box):
                kinds.add(kind)
            elif kind in routing_layers and inside(inner, box) and inside(box, self.notch):
                kinds.add(kind)
            if kind not in routing_layers or not overlaps(box, self.notch):
                continue
            for name, pin in self.design.pins.items():
                if pin["layer"] != kind or not pin["at"] or not pin["rect"]:
                    continue
                x, y, _ = pin["at"]
                shape = (x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3])
                if separation(box, shape) < gap:
                    self.fault(f"routing blockage on {kind} lies within {gap} of pin {name}")
                    break
        if "placement" not in kinds:
            self.fault("no placement blockage covers the notch")
        missing = routing_layers - kinds
        if missing:
            self.fault(f"no routing blockage covers the notch on {', '.join(sorted(missing))}")

    def check_pins(self):
        dbu = self.design.dbu
        width, height = round(self.figures["die_width"] * dbu), round(self.figures["die_height"] * dbu)
        edges = {
            "south": lambda x, y: (y == 0 or y < dbu) and 0 <= x <= width,
            "north": lambda x, y: abs(y - height) < dbu and 0 <= x <= self.notch[0],
            "west": lambda x, y: x < dbu and 0 <= y <= height,
            "notch_west": lambda x, y: abs(x - self.notch[0]) < dbu and self.notch[1] <= y <= height,
            "notch_south": lambda x, y: abs(y - self.notch[1]) < dbu and self.notch[0] <= x <= width,
        }
        seen = set()
        for edge, start, end, patterns in read_pin_order(self.args.pins):
            if edge not in edges:
                self.fault(f"pin order names an unknown edge {edge}")
                continue
            along_index = 0 if edge in ("south", "north", "notch_south") else 1
            matched = 0
            for name, pin in self.design.pins.items():
                if name in seen or not any(fnmatchcase(name, pattern) for pattern in patterns):
                    continue
                seen.add(name)
                matched += 1
                if not pin["at"]:
                    self.fault(f"pin {name} is not placed")
                    continue
                x, y, _ = pin["at"]
                if not edges[edge](x, y):
                    self.fault(f"pin {name} at ({x / dbu:.2f}, {y / dbu:.2f}) is not on the {edge} edge")
                along = (x, y)[along_index] / dbu
                if not start <= along <= end:
                    self.fault(f"pin {name} at {along:.2f} um lies outside its segment {start} to {end} of the {edge} edge")
            if not matched:
                self.fault(f"pin order line {edge} {' '.join(patterns)} matches no pin")
        for name, pin in self.design.pins.items():
            if name not in seen and pin["net"] not in SUPPLY_NETS:
                self.fault(f"pin {name} is not in the pin order")

    def check_macros(self):
        found = 0
        for name, component in self.design.components.items():
            master = self.lef.macros.get(component["master"], {})
            if master.get("class") != "BLOCK":
                continue
            found += 1
            if component["master"] == "fakeram_256x64":
                key = "injection"
            else:
                link = re.search(r"(?:^|[^a-z])(xp|xn|yp|yn|zp|zn)(?:[^a-z]|$)", name)
                if not link:
                    self.fault(f"macro {name} names no link")
                    continue
                key = link.group(1)
            x, y, orientation = self.places[key]
            if component["orient"] != ORIENTATIONS[orientation]:
                self.fault(f"macro {name} is {component['orient']}, the floorplan states {orientation}")
            if component["status"] not in ("FIXED", "FIRM"):
                self.fault(f"macro {name} is not fixed")
            if abs(component["x"] / self.design.dbu - x) > 1 or abs(component["y"] / self.design.dbu - y) > 1:
                self.fault(f"macro {name} at ({component['x'] / self.design.dbu}, {component['y'] / self.design.dbu}) "
                           f"is not where the floorplan states ({x}, {y})")
        if found != 7:
            self.fault(f"{found} macros placed, 7 expected")

    def check_layers(self):
        text = Path(self.args.settings).read_text()
        found = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)(?:\s+-clock\s+(M\d)-(M\d))?", text)
        if not found:
            self.fault(f"{self.args.settings}: no set_routing_layers -signal")
        else:
            low, high = int(found.group(1)[1:]), int(found.group(2)[1:])
            if low < 1 or high > 7:
                self.fault(f"signal layers M{low}-M{high} reach beyond M1-M7")
            if found.group(3):
                clock_layers = {f"M{level}" for level in range(int(found.group(3)[1:]), int(found.group(4)[1:]) + 1)}
                if not clock_layers <= set(self.rules["clock_layers"]):
                    self.fault(f"clock layers {sorted(clock_layers)} are not the rule's {self.rules['clock_layers']}")
            else:
                self.fault("no clock layers set")
        for name, pin in self.design.pins.items():
            if pin["layer"] and pin["layer"] not in SIGNAL_LAYERS and pin["net"] not in SUPPLY_NETS:
                self.fault(f"pin {name} is on {pin['layer']}")
        for net, layer, _ in self.design.wires:
            if layer and layer.startswith("M") and layer not in SIGNAL_LAYERS:
                self.fault(f"signal net {net} is routed on {layer}")
                break
        supply_layers = set()
        for net, layer, _ in self.design.special:
            if layer in SUPPLY_ONLY_LAYERS:
                supply_layers.add(layer)
                if net not in SUPPLY_NETS:
                    self.fault(f"net {net} has a shape on {layer}, which carries power only")
        if supply_layers != SUPPLY_ONLY_LAYERS:
            self.fault(f"power grid uses {sorted(supply_layers)} of {sorted(SUPPLY_ONLY_LAYERS)}")

    def check_reserved_tracks(self):
        reserved = self.rules["reserved_m7"]
        dbu = self.design.dbu
        pitch = round(reserved["pitch_um"] * dbu)
        offset = round(reserved["offset_um"] * dbu)
        half = round(reserved["width_um"] * dbu) // 2
        for net, layer, box in self.design.special:
            if layer != reserved["layer"]:
                continue
            first = (box[0] - half - offset + pitch - 1) // pitch
            track = offset + first * pitch
            if track - half < box[2] and box[0] < track + half:
                self.fault(f"{net} shape on {layer} at x {box[0] / dbu:.3f} to {box[2] / dbu:.3f} covers a reserved track")
                return

    def check_padding(self):
        padded = set(self.rules["padding"]["cells"])
        site = round(self.args.site_width * self.design.dbu)
        rows = defaultdict(list)
        for name, component in self.design.components.items():
            master = self.lef.macros[component["master"]]
            if master["class"] == "BLOCK" or component["x"] is None:
                continue
            width = round(master["size"][0] * self.design.dbu)
            physical = master["class"] is not None and master["class"].split()[-1] in ("WELLTAP", "SPACER", "ENDCAP", "DECAP")
            rows[component["y"]].append((component["x"], component["x"] + width, name, component["master"] in padded, physical))
        count = 0
        for cells in rows.values():
            cells.sort()
            for left, right in zip(cells, cells[1:]):
                needed = 0
                if left[3] and not right[4]:
                    needed += self.rules["padding"]["sites_right"] * site
                if right[3] and not left[4]:
                    needed += self.rules["padding"]["sites_left"] * site
                if right[0] - left[1] < needed:
                    count += 1
                    if count <= 3:
                        self.fault(f"padding lost between {left[2]} and {right[2]}")
        if count > 3:
            self.fault(f"padding lost at {count} places in all")

    def check_scan(self):
        design = self.design
        drivers, loads = {}, defaultdict(list)
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = design.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        drivers[net] = ("PIN", pin)
                    else:
                        loads[net].append(("PIN", pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise Failure(f"net {net} names unknown instance {instance}")
                master = self.lef.macros.get(component["master"])
                direction = master["pins"].get(pin, {}).get("direction") if master else None
                if direction == "OUTPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
        pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                pin_net[(instance, pin)] = net

        def is_repeater(instance):
            return instance != "PIN" and re.match(r"(BUF|INV|HB)", design.components[instance]["master"]) is not None

        def sinks(net, depth=64):
            found = []
            for instance, pin in loads.get(net, []):
                if is_repeater(instance) and depth:
                    found.extend(sinks(pin_net.get((instance, "Y")), depth - 1))
                else:
                    found.append((instance, pin))
            return found

        def source(net, depth=64):
            driver = drivers.get(net)
            while driver and is_repeater(driver[0]) and depth:
                driver = drivers.get(pin_net.get((driver[0], "A")))
                depth -= 1
            return driver

        def clock_root(instance):
            for _ in range(64):
                net = pin_net.get((instance, "CLK")) or pin_net.get((instance, "A"))
                driver = drivers.get(net)
                if driver is None:
                    return None
                if driver[0] == "PIN":
                    return driver[1]
                instance = driver[0]
            return None

        scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
        chains = []
        on_chain = set()
        for index in range(CHAIN_COUNT):
            net = design.pins.get(f"scan_in[{index}]", {}).get("net")
            chain = []
            end_ports = set()
            while net is not None:
                following = sinks(net)
                end_ports = {pin for instance, pin in following if instance == "PIN"}
                next_flop = [instance for instance, pin in following if pin == "SI"]
                if len(next_flop) > 1:
                    self.fault(f"scan chain {index} forks on net {net}")
                    break
                if not next_flop:
                    break
                flop = next_flop[0]
                if flop in on_chain:
                    self.fault(f"scan flop {flop} is on two chains or a loop")
                    break
                chain.append(flop)
                on_chain.add(flop)
                net = pin_net.get((flop, "QN"))
            chains.append(chain)
            if self.args.stitched:
                if not chain:
                    self.fault(f"scan chain {index} is empty")
                elif f"scan_out[{index}]" not in end_ports:
                    self.fault(f"scan chain {index} does not reach scan_out[{index}]")
        if not self.args.stitched:
            return
        unchained = scan_flops - on_chain
        if unchained:
            self.fault(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
        for index, chain in enumerate(chains):
            domains = {clock_root(flop) for flop in chain}
            if len(domains) > 1:
                self.fault(f"scan chain {index} crosses clock domains {sorted(str(domain) for domain in domains)}")
                continue
            domain = domains.pop() if domains else None
            if domain not in CHAIN_DOMAINS or index not in CHAIN_DOMAINS[domain]:
                self.fault(f"scan chain {index} holds {domain} flops")
        for flop in sorted(scan_flops):
            if source(pin_net.get((flop, "SE"))) != ("PIN", "scan_en"):
                self.fault(f"scan flop {flop} has no scan enable")
                break
        lengths = [len(chain) for chain in chains]
        self.notes.append(f"{len(chains)} scan chains, lengths {min(lengths)} to {max(lengths)}, chain {REGISTER_CHAIN} has {lengths[REGISTER_CHAIN]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True, help="the placement script that sets the routing layers")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--stitched", action="store_true")
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--utilization-only", action="store_true", help="outline and utilization alone, as on the stitched design")
    parser.add_argument("--utilization", type=float, nargs=2, default=(38.0, 62.0), metavar=("LOW", "HIGH"))
    args = parser.parse_args()

    checker = Checker(args)
    try:
        checker.run()
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_floorplan could not run: {error}")
        return 1
    for note in checker.notes:
        print(note)
    for fault in checker.faults:
        print(f"FAIL {fault}")
    if checker.faults:
        print(f"check_floorplan: {len(checker.faults)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
