#!/usr/bin/env python3
"""Write the scratch DEF of a metal-only ECO, in which every net but the changed ones is held as a special net."""
import argparse
import sys

import def_wiring as wiring


def read_net_list(path, known):
    names = []
    for line in open(path):
        name = line.split("#")[0].strip()
        if not name:
            continue
        if name not in known:
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            if escaped not in known:
                raise wiring.DefError(f"changed net {name} is not in the DEF's NETS")
            name = escaped
        names.append(name)
    if not names:
        raise wiring.DefError(f"no nets in {path}")
    return sorted(set(names))


def connection_lines(net):
    lines, line = [], f"    - {net.name}"
    for connection in net.connections:
        item = "( " + " ".join(connection) + " )"
        if len(line) + len(item) > 120:
            lines.append(line)
            line = "     "
        line += " " + item
    lines.append(line)
    return lines


def changed_entry(net):
    # connections and attributes stay, the old wiring goes
    lines = connection_lines(net)
    for attribute in net.attributes:
        lines.append("      + " + " ".join(attribute))
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def held_entry(net, technology, rules):
    segments, patches, vias = wiring.regular_wiring(net, technology, rules)
    lines = connection_lines(net)
    lines[-1] += f" + USE {net.attribute('USE') or 'SIGNAL'}"
    # each segment keeps its extension as an explicit value, because special wiring has none by default
    routes = [f"{layer} {width} ( {start[0]} {start[1]} {start[2]} ) ( {end[0]} {end[1]} {end[2]} )"
              for layer, width, start, end in segments]
    for name, x, y, orientation in vias:
        bottom = [layer for layer in technology.via_layers(name) if layer in technology.width][0]
        routes.append(f"{bottom} 0 ( {x} {y} ) {name}" + ("" if orientation == "N" else f" {orientation}"))
    for index, route in enumerate(routes):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + route)
    for layer, (x1, y1, x2, y2) in patches:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n", len(segments), len(vias), len(patches)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF: final wiring, changed connections")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = wiring.load(args.def_file)
    technology = wiring.Technology([args.lef], wiring.dbu_of(lines))
    technology.read_def_vias(lines)
    rules = wiring.nondefault_widths(lines)
    nets_span = wiring.section_span(lines, "NETS")
    special_span = wiring.section_span(lines, "SPECIALNETS")
    if nets_span is None or special_span is None:
        raise wiring.DefError("the DEF needs both a SPECIALNETS and a NETS section")
    if special_span[0] > nets_span[0]:
        raise wiring.DefError("SPECIALNETS must come ahead of NETS")
    blocks = wiring.net_blocks(lines, nets_span)
    specials = {name for name, _, _ in wiring.net_blocks(lines, special_span)}
    changed = read_net_list(args.nets, {name for name, _, _ in blocks})

    # a special net keeps no non-default rule, so the router is kept off each such net by blockages as wide
    # as the rule's spacing on every metal layer of its wiring
    spacings = wiring.nondefault_rules(lines, "SPACING")
    blockages = []

    held_text, changed_text = [], []
    counts = {"segments": 0, "vias": 0, "patches": 0}
    held_names = []
    for name, first, last in blocks:
        net = wiring.Net("".join(lines[first:last]))
        if net.name != name:
            raise wiring.DefError(f"line {first + 1}: net {name} read as {net.name}")
        if name in changed:
            changed_text.append(changed_entry(net))
            continue
        if name in specials:
            raise wiring.DefError(f"net {name} is in both SPECIALNETS and NETS")
        text, segments, vias, patches = held_entry(net, technology, rules)
        rule = spacings.get(net.attribute("NONDEFAULTRULE"), {}) if net.attribute("NONDEFAULTRULE") else {}
        if rule:
            wires, net_vias = wiring.regular_shapes(net, technology, rules)
            for layer, (x1, y1, x2, y2) in wiring.all_shapes(wires, net_vias, technology):
                if layer in rule:
                    grow = rule[layer]
                    blockages.append(f"    - LAYER {layer} RECT ( {x1 - grow} {y1 - grow} ) ( {x2 + grow} {y2 + grow} ) ;\n")
        held_text.append(text)
        held_names.append(name)
        counts["segments"] += segments
        counts["vias"] += vias
        counts["patches"] += patches

    special_count = len(specials) + len(held_text)
    blockage_span = wiring.section_span(lines, "BLOCKAGES")
    if blockages and blockage_span is None:
        raise wiring.DefError("the DEF has no BLOCKAGES section for the rule nets' keep-outs")
    if blockage_span is not None and blockage_span[0] > special_span[0]:
        raise wiring.DefError("BLOCKAGES must come ahead of SPECIALNETS")
    if blockages:
        count = int(lines[blockage_span[0] - 1].split()[1])
        lines = (lines[:blockage_span[0] - 1] + [f"BLOCKAGES {count + len(blockages)} ;\n"]
                 + lines[blockage_span[0]:blockage_span[1]] + blockages + lines[blockage_span[1]:])
        shift = len(blockages)
        special_span = (special_span[0] + shift, special_span[1] + shift)
        nets_span = (nets_span[0] + shift, nets_span[1] + shift)
    output = lines[:special_span[0] - 1]
    output.append(f"SPECIALNETS {special_count} ;\n")
    output.extend(lines[special_span[0]:special_span[1]])
    output.extend(held_text)
    output.extend(lines[special_span[1]:nets_span[0] - 1])
    output.append(f"NETS {len(changed_text)} ;\n")
    output.extend(changed_text)
    output.extend(lines[nets_span[1]:])
    with open(args.out, "w") as handle:
        handle.writelines(output)

    print(f"held {len(held_names)} nets as special: {counts['segments']} segments, {counts['vias']} vias, "
          f"{counts['patches']} patches; {len(blockages)} blockages about the non-default rule nets")
    print(f"left {len(changed_text)} changed nets to route: {' '.join(changed)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except wiring.DefError as error:
        print(f"hold_nets: {error}", file=sys.stderr)
        sys.exit(1)
