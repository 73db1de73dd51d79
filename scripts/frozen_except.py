#!/usr/bin/env python3
"""Write the [frozen] exceptions of an ECO's sign-off configuration from the ECO's own records."""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# cells that the ECO removed, written by make restart-frozen from its records\n"
END = "# end of the cells that the ECO removed\n"


def quoted(names, width=6):
    lines = []
    for start in range(0, len(names), width):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + width]) + ",\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="the patch's edits of the database (patch_edits.tcl)")
    parser.add_argument("--cells", required=True, help="the insertion stage's record of added and removed cells")
    parser.add_argument("--config", required=True, help="sign-off configuration whose block is rewritten")
    parser.add_argument("--check", action="store_true", help="only check that the block is up to date")
    args = parser.parse_args()

    edits = Path(args.edits).read_text()
    block = re.search(r"^set patch_renamed \{\n(.*?)^\}", edits, re.S | re.M)
    if block is None:
        sys.exit(f"error: no patch_renamed list in {args.edits}")
    renamed = re.findall(r"^\s*\{([^}]*)\}\s+\{([^}]*)\}\s*$", block.group(1), re.M)
    if len(renamed) != len([line for line in block.group(1).splitlines() if line.strip()]):
        sys.exit(f"error: unparsed line in the patch_renamed list of {args.edits}")

    removed = []
    counted = None
    for line in Path(args.cells).read_text().splitlines():
        if line.startswith("removed "):
            removed.append(line.split()[1])
        elif line.startswith("cells removed "):
            counted = int(line.split()[2])
    if counted is None or counted != len(removed):
        sys.exit(f"error: {args.cells} lists {len(removed)} removed cells against a count of {counted}")

    text = (BEGIN
            + "# registers that synthesis of the patched copy named anew, kept in their place under the new name\n"
            + quoted([old for old, _ in renamed], 3)
            + "# gates and repair buffers left without loads once the patch reconnected their loads\n"
            + quoted(sorted(removed))
            + END)

    config = Path(args.config)
    content = config.read_text()
    if content.count(BEGIN) != 1 or content.count(END) != 1:
        sys.exit(f"error: {config} must hold the generated block once")
    head, rest = content.split(BEGIN)
    _, tail = rest.split(END)
    current = BEGIN + rest.split(END)[0] + END
    if args.check:
        if current != text:
            sys.exit(f"error: the [frozen] exceptions of {config} do not match the ECO's records; run make restart-frozen")
        print(f"{config}: {len(renamed)} renamed registers and {len(removed)} removed cells, up to date")
        return
    config.write_text(head + text + tail)
    print(f"{config}: {len(renamed)} renamed registers and {len(removed)} removed cells written")


if __name__ == "__main__":
    main()
