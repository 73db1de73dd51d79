#!/usr/bin/env python3
"""Require the router to read every held net of the scratch DEF with exactly the shapes of the patched DEF."""
import argparse
import sys
from collections import Counter, defaultdict


def shapes(path):
    nets = defaultdict(Counter)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) not in (6, 7):
                raise SystemExit(f"compare_held_shapes: {path} line {number}: can't parse '{line.strip()[:80]}'")
            nets[words[0]][tuple(words[1:])] += 1
    if not nets:
        raise SystemExit(f"compare_held_shapes: no shapes in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="shapes of the patched DEF's nets")
    parser.add_argument("--scratch", required=True, help="shapes of the scratch DEF's nets")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    args = parser.parse_args()

    patched, scratch = shapes(args.patched), shapes(args.scratch)
    changed = {line.split("#")[0].strip() for line in open(args.nets)} - {""}
    if not changed:
        raise SystemExit(f"compare_held_shapes: no nets in {args.nets}")
    faults = 0
    count = 0
    for name in sorted((set(patched) | set(scratch)) - changed):
        count += sum(patched[name].values())
        if patched[name] != scratch[name]:
            faults += 1
            if faults <= 20:
                lost = sorted((patched[name] - scratch[name]).elements())[:2]
                gained = sorted((scratch[name] - patched[name]).elements())[:2]
                print(f"FAIL held net {name}: patched only {lost}, scratch only {gained}")
    for name in sorted(changed & set(scratch)):
        faults += 1
        print(f"FAIL changed net {name} still has wiring in the scratch DEF")
    print(f"held nets: {len(set(patched) - changed)} with {count} shapes")
    if faults:
        print(f"hold check: FAIL, {faults} nets")
        return 1
    print("hold check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
