#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the placed DEF or the settings, and
require the floorplan check to fail on it with the expected message.

The check command follows '--', without its --def, --settings and --stitched.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def move_macro_into_notch(text):
    return re.sub(r"(- \S*u_macro fakeram7_64x256 \+ FIXED \( )\d+ \d+( \) \w+)", r"\g<1>200000 100000\2", text, count=1)


def flip_macro(text):
    return re.sub(r"(- \S*u_in_xn\S*u_macro fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)


def pin_on_wrong_edge(text):
    pattern = re.compile(r"(- link_zn_in_flit\[0\] .*?\+ FIXED \( )\d+ \d+( \) )\w+", re.S)
    return pattern.sub(r"\g<1>100000 200\2N", text, count=1)


def cell_in_notch(text):
    pattern = re.compile(r"(- \S+ SDFH\S+ \+ PLACED \( )\d+ \d+( \))")
    return pattern.sub(r"\g<1>240000 120000\2", text, count=1)


def clock_from_register_domain(text):
    nets = text[text.index("\nNETS "):]
    core = re.search(r"^    - clk_core (.*?);", nets, re.M | re.S)
    flop = re.search(r"\( (\S+) CLK \)", core.group(1)) if core else None
    if not flop:
        return text
    name = re.escape(flop.group(1))
    text = re.sub(r"\( %s CLK \) ?" % name, "", text, count=1)
    return re.sub(r"(^    - clk_reg \( PIN clk_reg \))", r"\1 ( %s CLK )" % flop.group(1).replace("\\", "\\\\"), text, count=1, flags=re.M)


def scan_enable_from_reset(text):
    nets = text.index("\nNETS ")
    enable = re.compile(r"\( (\S+) SE \) ?").search(text, nets)
    if not enable:
        return text
    text = text[:enable.start()] + text[enable.end():]
    return re.sub(r"(^    - rst_reg_n \( PIN rst_reg_n \))", r"\1 ( %s SE )" % enable.group(1).replace("\\", "\\\\"), text, count=1, flags=re.M)


def drop_notch_blockage(text):
    # the notch blockage is the only M3 rectangle that starts away from the die origin
    return re.sub(r"^    - LAYER M3 RECT \( [1-9]\d* [1-9]\d* \) \( \d+ \d+ \) ;\n", "", text, count=1, flags=re.M)


def notch_blockage_on_pins(text):
    # the M4 notch blockage, grown back to the notch's edges where the pins are
    return re.sub(r"^(    - LAYER M4 RECT \( )[1-9]\d* [1-9]\d*( \) \( \d+ \d+ \) ;)$", r"\g<1>177000 88500\2", text,
                  count=1, flags=re.M)


def overfill_core(text):
    # six more queue srams, stacked on the first, raise utilization by about 18 points
    return add_queue_srams(text, 6)


def add_queue_srams(text, count):
    found = re.search(r"^    - (\S*u_macro) (fakeram7_64x256 \+ FIXED [^;]*;)\n", text, re.M)
    if not found:
        return text
    copies = "".join(f"    - {found.group(1)}_copy{index} {found.group(2)}\n" for index in range(count))
    return text[:found.end()] + copies + text[found.end():]


def crowd_padded_cell(text):
    padded = re.search(r"- \S+ (?:OAI|AOI)\S+ \+ PLACED \( (\d+) (\d+) \) (\w+)", text)
    if not padded:
        return text
    x, y, orientation = padded.groups()
    pattern = re.compile(r"(- \S+ (?:AND|OR)\d\S+ \+ PLACED \( )\d+ \d+ \) \w+")
    return pattern.sub(r"\g<1>%d %s ) %s" % (int(x) + 54, y, orientation), text, count=1)


CASES = [
    ("macro_in_notch", move_macro_into_notch, None, "lies in the notch"),
    ("macro_orientation", flip_macro, None, "the floorplan states MY"),
    ("pin_wrong_edge", pin_on_wrong_edge, None, "is not on the west edge"),
    ("cell_in_notch", cell_in_notch, None, "lies in the notch"),
    ("chain_across_domains", clock_from_register_domain, None, "crosses clock domains"),
    ("scan_enable_from_reset", scan_enable_from_reset, None, "has no scan enable"),
    ("notch_without_m3_blockage", drop_notch_blockage, None, "no routing blockage covers the notch on M3"),
    ("notch_blockage_on_pins", notch_blockage_on_pins, None, "routing blockage on M4 lies within 100 of pin noc_in"),
    ("padding_lost", crowd_padded_cell, None, "padding lost"),
    ("core_overfilled", overfill_core, None, "% lies outside"),
    ("signal_on_power_layers", None, HERE / "bad_routing_layers.tcl", "reach beyond M1-M7"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/global_place.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitched-def", help="the stitched DEF, for the case of the stitched utilization window")
    parser.add_argument("--stitched-window", nargs=2, metavar=("LOW", "HIGH"),
                        help="the stitched utilization window, whose upper bound the case must cross")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("no check command given")

    good = Path(args.def_file).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, mutate, settings, expected in CASES:
        text = good
        if mutate:
            text = mutate(good)
            if text == good:
                print(f"MISS {name}: the fault could not be planted")
                failed += 1
                continue
        case_def = out / f"{name}.def"
        case_def.write_text(text)
        result = subprocess.run(command + ["--def", str(case_def), "--settings", str(settings or args.settings), "--stitched"],
                                capture_output=True, text=True)
        caught = result.returncode != 0 and expected in result.stdout
        if caught:
            print(f"caught {name}: {expected}")
            passed += 1
        else:
            print(f"MISS {name}: exit {result.returncode}, expected '{expected}'")
            print(result.stdout[-2000:])
            failed += 1
    # two more queue srams raise the stitched design by about 6 points, over the window's upper bound
    if args.stitched_window:
        name, expected = "stitched_over_window", "% lies outside"
        case_def = out / f"{name}.def"
        case_def.write_text(add_queue_srams(Path(args.stitched_def).read_text(), 2))
        result = subprocess.run(command + ["--def", str(case_def), "--settings", args.settings, "--utilization-only",
                                           "--utilization", *args.stitched_window], capture_output=True, text=True)
        if result.returncode != 0 and expected in result.stdout:
            print(f"caught {name}: {expected}")
            passed += 1
        else:
            print(f"MISS {name}: exit {result.returncode}, expected '{expected}'")
            print(result.stdout[-2000:])
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
