#!/usr/bin/env python3
"""Reconnect one input of a few scattered gates of a final DEF to a nearby net, as a stand-in patch.

Cells and wiring stay as they are. The patched DEF and its changed nets, one a line, are written.
"""
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import def_wiring as wiring  # noqa: E402

GATES = re.compile(r"^(NAND|NOR|AND|OR|XOR|XNOR|AOI|OAI|INV|BUF)\d")
INPUTS = {"A", "B", "A1", "A2", "B1", "B2", "C", "C1", "D"}


def components(lines):
    places, masters = {}, {}
    for entry in wiring.entries(wiring.section_text(lines, "COMPONENTS")):
        words = wiring.TOKEN.findall(entry)
        masters[words[1]] = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                places[words[1]] = (int(words[index + 2]), int(words[index + 3]))
    return places, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="patched DEF")
    parser.add_argument("--nets", required=True, help="list of changed nets")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--reach", type=int, default=20000, help="largest distance to the new net's driver, in DEF units")
    args = parser.parse_args()

    lines = wiring.load(args.def_file)
    places, masters = components(lines)
    span = wiring.section_span(lines, "NETS")
    blocks = wiring.net_blocks(lines, span)
    nets, drivers, loads = {}, {}, []
    for name, first, last in blocks:
        net = wiring.Net("".join(lines[first:last]))
        nets[name] = (net, first, last)
        if net.attribute("USE") not in (None, "SIGNAL") or len(net.connections) < 2:
            continue
        for connection in net.connections:
            if len(connection) != 2 or connection[0] == "PIN":
                continue
            instance, pin = connection
            if pin in ("Y", "QN", "CON", "SN") and instance in places:
                drivers[name] = places[instance]
            elif pin in INPUTS and GATES.match(masters.get(instance, "")) and len(net.connections) >= 3:
                loads.append((instance, pin, name))

    # one gate in each cell of a coarse grid over the die, so the patch is scattered
    random.seed(args.seed)
    random.shuffle(loads)
    width = max(x for x, _ in places.values())
    height = max(y for _, y in places.values())
    taken_regions, moves, touched = set(), [], set()
    for instance, pin, old in loads:
        x, y = places[instance]
        region = (4 * x // (width + 1), 3 * y // (height + 1))
        if region in taken_regions or old in touched:
            continue
        candidates = []
        for name, place in drivers.items():
            distance = abs(place[0] - x) + abs(place[1] - y)
            if name != old and name not in touched and 2000 < distance < args.reach:
                candidates.append((distance, name))
        if not candidates:
            continue
        new = min(candidates)[1]
        if any(connection[0] == instance for connection in nets[new][0].connections):
            continue
        moves.append((instance, pin, old, new))
        taken_regions.add(region)
        touched.update((old, new))
        if len(moves) == args.count:
            break
    if len(moves) < args.count:
        raise SystemExit(f"make_dummy_eco: found {len(moves)} of {args.count} gates")

    for instance, pin, old, new in moves:
        item = f"( {instance} {pin} )"
        _, first, last = nets[old]
        for index in range(first, last):
            if item in lines[index]:
                lines[index] = lines[index].replace(" " + item, "", 1)
                break
        else:
            raise SystemExit(f"make_dummy_eco: {item} not found in net {old}")
        _, first, _ = nets[new]
        head = f"- {new}"
        position = lines[first].index(head) + len(head)
        lines[first] = lines[first][:position] + " " + item + lines[first][position:]
        x, y = places[instance]
        print(f"{instance} ({masters[instance]}) at ( {x / 1000:.1f} {y / 1000:.1f} ) um, pin {pin}: {old} -> {new}")

    Path(args.out).write_text("".join(lines))
    Path(args.nets).write_text("".join(f"{name}\n" for name in sorted(touched)))
    print(f"{len(moves)} inputs reconnected, {len(touched)} nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
