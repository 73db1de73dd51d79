#!/usr/bin/env python3
"""Hold an ECO's final DEF to its base: the same cells in the same places, the same wiring on every net
that the ECO does not change, wiring on every changed net, and a list of the masks that changed."""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

import def_wiring as wiring
from hold_nets import read_net_list

LISTED = 20
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


class Layout:
    """A DEF whose nets are parsed when asked for, so that a net written alike in both is read once."""

    def __init__(self, path, lef):
        self.path = path
        self.lines = wiring.load(path)
        self.technology = wiring.Technology([lef], wiring.dbu_of(self.lines))
        self.technology.read_def_vias(self.lines)
        self.rules = wiring.nondefault_widths(self.lines)
        self.cells = self._cells()
        self.nets = self._blocks("NETS")
        self.special = self._blocks("SPECIALNETS")

    def _cells(self):
        span = wiring.section_span(self.lines, "COMPONENTS")
        if span is None:
            raise wiring.DefError(f"{self.path} has no COMPONENTS")
        cells = {}
        for text in "".join(self.lines[span[0]:span[1]]).split(";"):
            words = text.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise wiring.DefError(f"{self.path}: can't parse the component '{text.strip()[:80]}'")
            place = PLACEMENT.search(text)
            if place is None and "UNPLACED" not in words:
                raise wiring.DefError(f"{self.path}: can't parse the placement of {words[1]}")
            cells[words[1]] = (words[2], place.groups() if place else ("UNPLACED",))
        return cells

    def _blocks(self, section):
        span = wiring.section_span(self.lines, section)
        if span is None:
            raise wiring.DefError(f"{self.path} has no {section}")
        return {name: "".join(self.lines[first:last]) for name, first, last in wiring.net_blocks(self.lines, span)}

    def net(self, name, special=False):
        """Connections, wire rectangles and vias of a net."""
        net = wiring.Net((self.special if special else self.nets)[name], special=special)
        if special:
            return (net,) + wiring.special_shapes(net, self.technology)
        return (net,) + wiring.regular_shapes(net, self.technology, self.rules)

    def shapes(self, wires, vias):
        return wiring.all_shapes(wires, vias, self.technology)


def regions(shapes):
    by_layer = {}
    for layer, (x1, y1, x2, y2) in shapes:
        by_layer.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    return by_layer


def changed_layers(before, after):
    """Layers on which two lists of shapes do not cover the same area."""
    regions_before, regions_after = regions(before), regions(after)
    layers = set()
    for layer in set(regions_before) | set(regions_after):
        first = regions_before.get(layer, db.Region())
        second = regions_after.get(layer, db.Region())
        if not (first ^ second).is_empty():
            layers.add(layer)
    return layers


def describe(shapes):
    return ", ".join(f"{layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )" for layer, box in shapes[:3]) + \
        (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def describe_vias(vias):
    return ", ".join(f"{name} ( {x} {y} )" for name, x, y, _ in vias[:3]) + \
        (f" and {len(vias) - 3} more" if len(vias) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--report", help="file that also gets the report")
    args = parser.parse_args()

    report = []

    def say(text):
        print(text)
        report.append(text)

    faults = []

    def fault(text):
        faults.append(text)
        if len(faults) <= LISTED:
            say(f"FAIL {text}")

    base = Layout(args.base, args.lef)
    eco = Layout(args.eco, args.lef)
    cell_geometry = wiring.cell_shapes(args.cell_lef, base.technology.dbu)
    changed = set(read_net_list(args.nets, set(base.nets) | set(eco.nets)))
    layers = base.technology.layers

    # cells, fill and taps included
    for name in sorted(set(base.cells) | set(eco.cells)):
        if name not in eco.cells:
            fault(f"cell {name} is missing from the ECO")
        elif name not in base.cells:
            fault(f"cell {name} ({eco.cells[name][0]}) is not in the base")
        elif base.cells[name][0] != eco.cells[name][0]:
            fault(f"cell {name} changed master from {base.cells[name][0]} to {eco.cells[name][0]}")
        elif base.cells[name][1] != eco.cells[name][1]:
            fault(f"cell {name} moved from {' '.join(base.cells[name][1])} to {' '.join(eco.cells[name][1])}")

    # via and rule definitions that held wiring refers to by name
    for name in sorted(set(base.technology.vias) & set(eco.technology.vias)):
        if base.technology.vias[name] != eco.technology.vias[name]:
            fault(f"via {name} is defined differently")
    if base.rules != eco.rules:
        fault("the non-default rules differ")

    # every held net, clock nets and special nets included, must keep its wiring exactly
    mask_before, mask_after, cells_near = [], [], set()
    held = clock = rewritten = 0
    for kind, special in (("special net", True), ("net", False)):
        before, after = (base.special, eco.special) if special else (base.nets, eco.nets)
        for name in sorted(set(before) | set(after)):
            if not special and name in changed:
                continue
            if name not in after:
                fault(f"{kind} {name} is missing from the ECO")
                continue
            if name not in before:
                fault(f"{kind} {name} is not in the base")
                continue
            held += 1
            net_before, wires_before, vias_before = base.net(name, special)
            clock += net_before.attribute("USE") == "CLOCK"
            if before[name] == after[name]:
                continue
            net_after, wires_after, vias_after = eco.net(name, special)
            faults_before = len(faults)
            if Counter(net_before.connections) != Counter(net_after.connections):
                fault(f"{kind} {name} changed its connections but is not listed as changed")
            if Counter(vias_before) != Counter(vias_after):
                only_before = sorted((Counter(vias_before) - Counter(vias_after)).elements())
                only_after = sorted((Counter(vias_after) - Counter(vias_before)).elements())
                fault(f"{kind} {name} vias differ: base only {describe_vias(only_before)}; "
                      f"ECO only {describe_vias(only_after)}")
            if Counter(wires_before) != Counter(wires_after):
                moved = changed_layers(wires_before, wires_after)
                if moved:
                    only_before = sorted((Counter(wires_before) - Counter(wires_after)).elements())
                    only_after = sorted((Counter(wires_after) - Counter(wires_before)).elements())
                    fault(f"{kind} {name} wiring differs on {', '.join(sorted(moved, key=layers.index))}: "
                          f"base only {describe(only_before)}; ECO only {describe(only_after)}")
            rewritten += len(faults) == faults_before
            mask_before.extend(base.shapes(wires_before, vias_before))
            mask_after.extend(eco.shapes(wires_after, vias_after))
            cells_near.update(connection[0] for connection in net_before.connections + net_after.connections)

    # changed nets need wiring wherever they join two pins or more
    routed = 0
    changed_shapes = []
    for name in sorted(changed):
        if name not in eco.nets:
            fault(f"changed net {name} is missing from the ECO")
            continue
        net, wires, vias = eco.net(name)
        cells_near.update(connection[0] for connection in net.connections)
        if len(net.connections) > 1 and not wires and not vias:
            fault(f"changed net {name} has no wiring in the ECO")
            continue
        routed += 1
        changed_shapes.extend(eco.shapes(wires, vias))
        mask_after.extend(eco.shapes(wires, vias))
        if name in base.nets:
            net_before, wires_before, vias_before = base.net(name)
            mask_before.extend(base.shapes(wires_before, vias_before))
            cells_near.update(connection[0] for connection in net_before.connections)

    # a net with a non-default rule was routed around as a special net, which keeps no rule, so the new
    # wiring is held to the rule's spacing here; segments of such a net under TAPER are held to it too
    spacings = wiring.nondefault_rules(eco.lines, "SPACING")
    changed_regions = regions(changed_shapes)
    for name in sorted(eco.nets):
        if name in changed or "NONDEFAULTRULE" not in eco.nets[name]:
            continue
        net, wires, vias = eco.net(name)
        rule = net.attribute("NONDEFAULTRULE")
        for layer, region in regions(eco.shapes(wires, vias)).items():
            spacing = spacings.get(rule, {}).get(layer)
            if spacing and layer in changed_regions and not (changed_regions[layer] & region.sized(spacing)).is_empty():
                fault(f"changed wiring lies within {spacing} of net {name} on {layer}, against its rule {rule}")

    # the pins and obstructions of the cells on those nets are on the masks in both, so a via whose
    # enclosure lies within a pin changes no mask of metal
    around = []
    for name in sorted(cells_near & set(base.cells)):
        master, place = base.cells[name]
        if master not in cell_geometry:
            raise wiring.DefError(f"no LEF view of {master}")
        if place[0] != "UNPLACED":
            around.extend(wiring.placed_shapes(cell_geometry[master], int(place[1]), int(place[2]), place[3]))
    masks = sorted(changed_layers(mask_before + around, mask_after + around), key=layers.index)
    say(f"cells compared: {len(base.cells)}")
    say(f"held nets compared: {held} ({clock} clock nets, {len(base.special)} special nets), "
        f"{rewritten} with the same metal written differently")
    say(f"changed nets: {len(changed)}, {routed} with wiring in the ECO")
    if any(text.startswith("cell ") for text in faults):
        masks.append("and the base layers, since cells differ")
    say(f"masks changed: {' '.join(masks) if masks else 'none'}")
    if faults:
        if len(faults) > LISTED:
            say(f"and {len(faults) - LISTED} more faults")
        say(f"wiring check: FAIL, {len(faults)} faults")
    else:
        say("wiring check: PASS")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (wiring.DefError, OSError) as error:
        print(f"check_wiring: {error}", file=sys.stderr)
        print("wiring check: FAIL, could not be run", file=sys.stderr)
        sys.exit(1)
