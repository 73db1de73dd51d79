#!/usr/bin/env python3
"""Put the changed nets' new wiring from the scratch route into the patched DEF, every other line as it was."""
import argparse
import sys
from collections import Counter

import def_wiring as wiring
from hold_nets import read_net_list


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--routed", required=True, help="DEF written by the scratch route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = wiring.load(args.def_file)
    routed_lines = wiring.load(args.routed)
    technology = wiring.Technology([args.lef], wiring.dbu_of(lines))
    technology.read_def_vias(lines)
    rules = wiring.nondefault_widths(lines)

    span = wiring.section_span(lines, "NETS")
    blocks = {name: (first, last) for name, first, last in wiring.net_blocks(lines, span)}
    routed_span = wiring.section_span(routed_lines, "NETS")
    routed_blocks = {name: (first, last) for name, first, last in wiring.net_blocks(routed_lines, routed_span)}
    changed = read_net_list(args.nets, set(blocks))

    extra = sorted(set(routed_blocks) - set(changed))
    if extra:
        raise wiring.DefError(f"the routed DEF has regular nets that are not changed: {' '.join(extra[:10])}")
    replacements = {}
    for name in changed:
        if name not in routed_blocks:
            raise wiring.DefError(f"changed net {name} is missing from the routed DEF")
        first, last = blocks[name]
        before = wiring.Net("".join(lines[first:last]))
        routed_first, routed_last = routed_blocks[name]
        text = routed_lines[routed_first:routed_last]
        after = wiring.Net("".join(text))
        if Counter(before.connections) != Counter(after.connections):
            raise wiring.DefError(f"net {name}: the route changed its connections")
        rule = after.attribute("NONDEFAULTRULE")
        if rule and rule not in rules:
            raise wiring.DefError(f"net {name}: rule {rule} is not in the patched DEF")
        # every via must be one that the patched DEF or the LEF defines, since its VIAS section is kept
        wires, vias = wiring.regular_shapes(after, technology, rules)
        if len(after.connections) > 1 and not wires and not vias:
            raise wiring.DefError(f"net {name}: no wiring in the routed DEF")
        replacements[first] = (last, text, len(wires), len(vias))

    output = []
    index = 0
    while index < len(lines):
        if index in replacements:
            last, text, _, _ = replacements[index]
            output.extend(text)
            index = last
        else:
            output.append(lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(output)

    kept = len(lines) - sum(last - first for first, (last, _, _, _) in replacements.items())
    print(f"spliced {len(replacements)} nets, {kept} lines of the patched DEF kept as they were")
    for name in changed:
        _, _, wires, vias = replacements[blocks[name][0]]
        print(f"  {name}: {wires} wires and patches, {vias} vias")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except wiring.DefError as error:
        print(f"splice_nets: {error}", file=sys.stderr)
        sys.exit(1)
