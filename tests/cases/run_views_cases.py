#!/usr/bin/env python3
"""Break one view at a time in a copy of a small good set, and require the
views check to fail on it with the expected message.

The check command follows '--', without its --views, --def and --rules.
"""
import argparse
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
GOOD = HERE / "views"
DESIGN = "abacus_rtr"
CORNERS = ("slow", "typical", "fast")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def real8(value):
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([exponent]) + int(value * 2 ** 56).to_bytes(7, "big")


# an empty top cell, enough for a layout view that the check reads only by its header
GDS = (record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, bytes(24)) + record(0x02, 0x06, b"case")
       + record(0x03, 0x05, real8(0.001) + real8(1e-9)) + record(0x05, 0x02, bytes(24))
       + record(0x06, 0x06, DESIGN.encode()) + record(0x07, 0x00) + record(0x04, 0x00))


def remove_pin(text, name):
    pattern = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), re.S | re.M)
    return pattern.sub("", text, count=1)


def remove_liberty_pin(text, name):
    pattern = re.compile(r'^    pin\("%s"\) \{\n.*?^    \}\n' % re.escape(name), re.S | re.M)
    return pattern.sub("", text, count=1)


def add_obstruction(text, layer, rect):
    return text.replace("  OBS\n", f"  OBS\n    LAYER {layer} ;\n     RECT  {rect} ;\n", 1)


def move_pin(text, name, rect):
    pattern = re.compile(r"(^  PIN %s\n.*?RECT  )[^;]*(;)" % re.escape(name), re.S | re.M)
    return pattern.sub(r"\g<1>%s \2" % rect, text, count=1)


def edit(name, change):
    def apply(folder):
        path = folder / name
        text = path.read_text()
        changed = change(text)
        if changed == text:
            return False
        path.write_text(changed)
        return True
    return apply


def delete(name):
    def apply(folder):
        (folder / name).unlink()
        return True
    return apply


def overwrite(name, content):
    def apply(folder):
        (folder / name).write_text(content)
        return True
    return apply


CASES = [
    ("good", None, None),
    ("missing_view", delete(f"{DESIGN}_fast.spef"), "missing view"),
    ("empty_view", overwrite(f"{DESIGN}.sdc", ""), "empty view"),
    ("spef_without_nets", edit(f"{DESIGN}_slow.spef", lambda text: text[:text.index("*D_NET")]), "holds no net"),
    ("not_a_gds", overwrite(f"{DESIGN}.gds", "not a layout\n"), "does not begin with a GDS header record"),
    ("lef_lacks_pin", edit(f"{DESIGN}.lef", lambda text: remove_pin(text, "flit_in[1]")), "lacks the pin flit_in[1]"),
    ("liberty_lacks_port", edit(f"{DESIGN}_typical.lib", lambda text: remove_liberty_pin(text, "noc_ready")),
     f"{DESIGN}_typical.lib lacks the port noc_ready"),
    ("obstruction_over_notch", edit(f"{DESIGN}.lef", lambda text: add_obstruction(text, "M2", "0 0 8 4")),
     "obstructions on M2 lie beyond the outline"),
    ("reserved_track_closed", edit(f"{DESIGN}.lef", lambda text: add_obstruction(text, "M7", "0 0 4 4")),
     "obstructions on M7 cover reserved tracks"),
    ("pin_inside", edit(f"{DESIGN}.lef", lambda text: move_pin(text, "noc_ready", "3 3 3.4 3.018")),
     "no shape of noc_ready on M3, M4, M5, M6 at the outline's edge"),
    ("lef_polygon", edit(f"{DESIGN}.lef", lambda text: add_obstruction(text, "M3", "0 0 1 1").replace(
        "RECT  0 0 1 1", "POLYGON 0 0 1 0 1 1 0 1", 1)), "which this check does not read"),
]


def good_set(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in (f"{DESIGN}.v", f"{DESIGN}.lef", f"{DESIGN}.sdc"):
        shutil.copy(GOOD / name, folder / name)
    for corner in CORNERS:
        shutil.copy(GOOD / f"{DESIGN}.lib", folder / f"{DESIGN}_{corner}.lib")
        shutil.copy(GOOD / f"{DESIGN}.spef", folder / f"{DESIGN}_{corner}.spef")
    (folder / f"{DESIGN}.gds").write_bytes(GDS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("no check command given")

    out = Path(args.out)
    passed = failed = 0
    for name, fault, expected in CASES:
        folder = out / name
        good_set(folder)
        if fault and not fault(folder):
            print(f"MISS {name}: the fault could not be planted")
            failed += 1
            continue
        result = subprocess.run(command + ["--views", str(folder), "--def", str(GOOD / "outline.def"),
                                           "--rules", str(GOOD / "rules.json")], capture_output=True, text=True)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        if expected is None:
            ok = result.returncode == 0 and "VIEWS CHECK PASS" in result.stdout
            description = "passes"
        else:
            ok = result.returncode != 0 and expected in result.stdout
            description = f"caught: {expected}"
        if ok:
            print(f"{name} {description}")
            passed += 1
        else:
            print(f"MISS {name}: exit {result.returncode}, expected {'a pass' if expected is None else repr(expected)}")
            print(result.stdout[-2000:] + result.stderr[-2000:])
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
