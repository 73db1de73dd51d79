#!/usr/bin/env python3
"""Count the control-logic mix of a synthesized netlist and share a cluster's gates out by it."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# function classes of the kit's cells, in the order of the array's kinds
CLASSES = [
    ("inverter", r"INV"),
    ("nand", r"NAND\d|AND\d"),
    ("nor", r"NOR\d|OR\d"),
    ("aoi", r"AOI?2\d*|AOI?21\d*|AOI?22\d*|AOI?211|AOI?222"),
    ("oai", r"OAI?2\d*|OAI?21\d*|OAI?22\d*|OAI?211|OAI?222"),
    ("xor", r"XN?OR2"),
    ("adder", r"FA|HA|MAJI?"),
    ("buffer", r"BUF"),
]
# flops, clock gates and ties are no logic; three-input groups are the data multiplexers
SKIPPED = r"DFF|SDF|ICG|TIE|DHL|DLL|AO3\d*|OA3\d*|AO33|OA33"


def classify(cell):
    if re.match(SKIPPED, cell):
        return None
    for name, pattern in CLASSES:
        if re.fullmatch(f"(?:{pattern})(?:x\\w+)?", cell):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gates", type=int, required=True, help="gates of one cluster")
    parser.add_argument("--fixed", default="xor=2,adder=1,buffer=2",
                        help="kinds that every cluster holds whatever the mix, as class=count")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cells = re.findall(r"^\s+(\w+)_ASAP7_75t_(?:R|L|SL)\s", text, re.MULTILINE)
    if not cells:
        sys.exit("spare_mix: no kit cells in the netlist")
    counts = Counter(classify(cell) for cell in cells)
    counts.pop(None, None)
    if counts.get("other"):
        sys.exit(f"spare_mix: {counts['other']} cells of no class")
    total = sum(counts.values())

    fixed = {name: int(count) for name, count in (item.split("=") for item in args.fixed.split(","))}
    shared = [name for name, _ in CLASSES if name not in fixed]
    slots = args.gates - sum(fixed.values())
    weight = sum(counts[name] for name in shared)
    quota = {name: slots * counts[name] / weight for name in shared}
    allotted = {name: int(quota[name]) for name in shared}
    for name in sorted(shared, key=lambda name: quota[name] - allotted[name], reverse=True):
        if sum(allotted.values()) == slots:
            break
        allotted[name] += 1
    allotted.update(fixed)

    print(f"{'class':<10} {'cells':>7} {'share':>7} {'cluster':>8}")
    for name, _ in CLASSES:
        print(f"{name:<10} {counts[name]:>7} {100 * counts[name] / total:>6.1f}% {allotted[name]:>8}")
    print(f"{'total':<10} {total:>7} {100.0:>6.1f}% {sum(allotted.values()):>8}")


if __name__ == "__main__":
    main()
