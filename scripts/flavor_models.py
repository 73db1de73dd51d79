#!/usr/bin/env python3
"""Write a model for each LVT and SLVT cell of a netlist as a wrapper of its RVT twin, whose function is the same."""
import argparse
import re
import sys
from pathlib import Path

FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", required=True, help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = {}
    for path in args.model:
        text = Path(path).read_text()
        for name, body in re.findall(r"^module\s+(\w+)\s*\([^)]*\);(.*?)^endmodule", text, re.S | re.M):
            declared = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            ports[name] = [(direction, [pin.strip() for pin in pins.split(",")]) for direction, pins in declared]

    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(args.netlist).read_text(), re.M))
    wrappers, missing = [], []
    for master in sorted(masters):
        flavor = FLAVOR.match(master)
        if not flavor:
            continue
        twin = flavor.group(1) + "R"
        if twin not in ports:
            missing.append(master)
            continue
        pins = [pin for _, group in ports[twin] for pin in group]
        lines = [f"module {master} ({', '.join(pins)});"]
        lines += [f"  {direction} {', '.join(group)};" for direction, group in ports[twin]]
        lines += [f"  {twin} rvt ({', '.join(f'.{pin}({pin})' for pin in pins)});", "endmodule", ""]
        wrappers.append("\n".join(lines))
    if missing:
        print(f"no RVT model for {', '.join(missing)}")
        return 1
    Path(args.out).write_text("".join(wrappers))
    print(f"{len(wrappers)} LVT and SLVT cells modelled by their RVT twins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
