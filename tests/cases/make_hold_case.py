#!/usr/bin/env python3
"""Move one segment of a held net by one track in a copy of a scratch DEF, for the hold check."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = Path(args.scratch).read_text().splitlines(keepends=True)
    name = None
    for index, line in enumerate(lines):
        head = re.match(r"    - (\S+) ", line)
        if head:
            name = head.group(1)
        found = re.fullmatch(r"(      NEW M3 18 \( )(\d+)( \d+ 9 \) \( )(\d+)( \d+ 9 \))\n", line)
        if found and name not in (None, "VDD", "VSS"):
            x = int(found.group(2)) + 36
            lines[index] = f"{found.group(1)}{x}{found.group(3)}{x}{found.group(5)}\n"
            Path(args.out).write_text("".join(lines))
            print(f"FAIL held net {name}")
            return 0
    raise SystemExit("make_hold_case: no held M3 segment found")


if __name__ == "__main__":
    sys.exit(main())
