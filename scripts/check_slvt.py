#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Failure(Exception):
    pass


def def_masters(text):
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise Failure("DEF has no COMPONENTS section")
    masters = []
    for entry in found.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"can't parse component '{entry[:80]}'")
        masters.append(words[2])
    if len(masters) != int(found.group(1)):
        raise Failure(f"DEF declares {found.group(1)} components and lists {len(masters)}")
    return masters


def verilog_masters(text):
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise Failure(f"expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    masters = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        if len(words) < 2 or "(" not in statement:
            raise Failure(f"can't parse statement '{' '.join(words)[:80]}'")
        masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    parser.add_argument("--limit-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        path = Path(args.design)
        if not path.is_file():
            raise Failure(f"missing input {path}")
        text = path.read_text()
        masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
        counted = Counter()
        for master in masters:
            flavor = STANDARD_CELL.search(master)
            if flavor and not master.startswith(PHYSICAL):
                counted[flavor.group(1)] += 1
        total = sum(counted.values())
        if not total:
            raise Failure(f"no standard cells found in {path}")
    except (Failure, OSError, UnicodeDecodeError) as failure:
        print(f"SLVT CHECK FAIL {failure}")
        return 1

    share = 100.0 * counted["SL"] / total
    print(f"{path.name}: {total} standard cells, LVT {counted['L']}, RVT {counted['R']}, SLVT {counted['SL']} ({share:.1f}%)")
    if share > args.limit_pct:
        print(f"SLVT CHECK FAIL {share:.1f}% of cells are SLVT, above {args.limit_pct:g}%")
        return 1
    print(f"SLVT CHECK PASS {share:.1f}% of cells are SLVT, limit {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
