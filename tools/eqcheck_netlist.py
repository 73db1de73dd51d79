#!/usr/bin/env python3
"""Copy a netlist for the equivalence checker without the named output ports.

The scan outputs are rewired by the layout and are not in the reference, so
the copy keeps their nets as plain wires.
"""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    for port in args.remove_port:
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            raise SystemExit("no module header in " + args.source)
        ports = [name.strip() for name in match.group(2).split(",")]
        if port not in ports:
            raise SystemExit(f"port {port} is not in the module header")
        ports.remove(port)
        text = text[:match.start(2)] + ", ".join(ports) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text)
        if count != 1:
            raise SystemExit(f"port {port} declared {count} times")
    Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
