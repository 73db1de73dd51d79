#!/usr/bin/env python3
"""Copy the RTL with the reset of the crossbar's output valid register removed, and print the new file list."""
import argparse
import re
from pathlib import Path

TARGET = "crossbar.sv"
RESET = re.compile(r"if \(!rst_n\) begin\s*out_valid\[o\] <= 1'b0;\s*end else begin\s*(out_valid\[o\] <= load;)\s*end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for name in args.files:
        if Path(name).name == TARGET:
            text = Path(name).read_text()
            patched = RESET.sub(r"\1", text, count=1)
            if patched == text:
                raise SystemExit(f"the reset of out_valid was not found in {name}")
            name = str(out / TARGET)
            Path(name).write_text(patched)
        files.append(name)
    if str(out / TARGET) not in files:
        raise SystemExit(f"{TARGET} is not among the RTL files")
    print(" ".join(files))


if __name__ == "__main__":
    main()
