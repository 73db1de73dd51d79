#!/usr/bin/env python3
"""Largest setup and hold constraint at the inputs, and largest clock-to-output delay, of a block's Liberty views."""
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')
KIND = re.compile(r'timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(')
VALUES = re.compile(r'values\("([^"]+)"')


def figures(path, clock):
    best = {"setup": None, "hold": None, "clock_to_output": None}
    pin = related = kind = None
    table = None
    for line in Path(path).read_text().splitlines():
        found = PIN.match(line)
        if found:
            pin, related, kind = found.group(1), None, None
            continue
        found = RELATED.search(line)
        if found:
            related = found.group(1)
            continue
        found = KIND.search(line)
        if found:
            kind = found.group(1)
            continue
        found = TABLE.match(line)
        if found:
            table = found.group(1)
            continue
        found = VALUES.search(line)
        if not (found and table and related == clock and pin):
            continue
        # the first entry: the smallest input slew and the smallest load
        value = float(found.group(1).split(",")[0])
        name = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}.get(kind)
        if name and table in {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}:
            if best[name] is None or value > best[name][0]:
                best[name] = (value, pin)
        table = None
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    failed = False
    for lib in args.libs:
        best = figures(lib, args.clock)
        if any(value is None for value in best.values()):
            print(f"{lib}: no {', '.join(k for k, v in best.items() if v is None)} arc on {args.clock}")
            failed = True
            continue
        text = ", ".join(f"{name} {value:.1f} ps at {pin}" for name, (value, pin) in best.items())
        print(f"{Path(lib).name}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
