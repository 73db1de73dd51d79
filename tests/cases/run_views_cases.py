#!/usr/bin/env python3
"""Break one view at a time in a copy of a small good set, and require the
views check to fail on it with the expected message.

The check command follows '--', without its --views, --def, --settings, --rules, --modes
and --corner-libraries, which come from the good set.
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
MODES = ("func", "shift")

# voltage, temperature and a delay scale for each corner, the slowest first
CORNERS = {"slow": (0.63, 100.0, 1.0), "typical": (0.70, 25.0, 0.75), "fast": (0.77, 0.0, 0.6)}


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


# a database view, which the check reads only by its header
DATABASE = b"EHTABDAN" + bytes(56)


def liberty(corner, mode, scale=None):
    voltage, temperature, corner_scale = CORNERS[corner]
    scale = corner_scale if scale is None else scale
    text = (GOOD / f"{DESIGN}.lib").read_text()
    text = text.replace(f"library ({DESIGN}_case)", f"library ({DESIGN}_{corner}_{mode})", 1)
    text = re.sub(r"nom_voltage : [\d.]+;", f"nom_voltage : {voltage:.2f};", text, count=1)
    text = re.sub(r"nom_temperature : [\d.]+;", f"nom_temperature : {temperature:.1f};", text, count=1)
    return re.sub(r'values\("([\d.]+)"\)', lambda found: f'values("{float(found.group(1)) * scale:g}")', text)


def kit_library(corner):
    voltage, temperature, _ = CORNERS[corner]
    return f"library (kit_{corner}) {{\n  nom_voltage : {voltage:.2f};\n  nom_temperature : {temperature:.1f};\n}}\n"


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


def copy(source, target):
    def apply(folder):
        shutil.copy(folder / source, folder / target)
        return True
    return apply


def remove_line(text, start):
    return re.sub(r"^%s.*\n" % re.escape(start), "", text, count=1, flags=re.M)


CASES = [
    ("good", None, None),
    ("missing_view", delete(f"{DESIGN}_fast.spef"), f"missing view {DESIGN}_fast.spef"),
    ("missing_mode_view", delete(f"{DESIGN}_typical_shift.lib"), f"missing view {DESIGN}_typical_shift.lib"),
    ("missing_mode_constraints", delete(f"{DESIGN}_shift.sdc"), f"missing view {DESIGN}_shift.sdc"),
    ("empty_view", overwrite(f"{DESIGN}_func.sdc", ""), f"empty view {DESIGN}_func.sdc"),
    ("empty_database", overwrite(f"{DESIGN}.odb", ""), f"empty view {DESIGN}.odb"),
    ("not_a_database", overwrite(f"{DESIGN}.odb", "not a database\n"), "odb does not begin with the database header"),
    ("stray_file", copy(f"{DESIGN}_slow_func.lib", f"{DESIGN}_slow.lib"), f"{DESIGN}_slow.lib is no view of the list"),
    ("spef_without_nets", edit(f"{DESIGN}_slow.spef", lambda text: text[:text.index("*D_NET")]), "holds no net"),
    ("not_a_gds", overwrite(f"{DESIGN}.gds", "not a layout\n"), "does not begin with a GDS header record"),
    ("def_of_another_design", edit(f"{DESIGN}.def", lambda text: text.replace(f"DESIGN {DESIGN} ;", "DESIGN other ;")),
     f"{DESIGN}.def holds the design other"),
    ("def_lacks_pin", edit(f"{DESIGN}.def", lambda text: re.sub(r"^    - scan_en .*?;\n", "", text, flags=re.M | re.S)),
     f"{DESIGN}.def lacks the pin scan_en"),
    ("def_other_outline", edit(f"{DESIGN}.def", lambda text: re.sub(
        r"^DIEAREA .*$", "DIEAREA ( 0 0 ) ( 8000 4000 ) ;", text, flags=re.M)), f"{DESIGN}.def has another DIEAREA"),
    ("lef_lacks_pin", edit(f"{DESIGN}.lef", lambda text: remove_pin(text, "flit_in[1]")), "lacks the pin flit_in[1]"),
    ("liberty_lacks_port", edit(f"{DESIGN}_typical_shift.lib", lambda text: remove_liberty_pin(text, "noc_ready")),
     f"{DESIGN}_typical_shift.lib lacks the port noc_ready"),
    ("func_model_as_shift", copy(f"{DESIGN}_slow_func.lib", f"{DESIGN}_slow_shift.lib"),
     f"{DESIGN}_slow_shift.lib names its library {DESIGN}_slow_func, not {DESIGN}_slow_shift"),
    ("model_of_another_corner", overwrite(f"{DESIGN}_fast_func.lib", liberty("typical", "func").replace(
        f"{DESIGN}_typical_func", f"{DESIGN}_fast_func")),
     f"{DESIGN}_fast_func.lib is characterized at 0.7 V and 25 C, the fast libraries at 0.77 V and 0 C"),
    ("fast_model_with_slow_delays", overwrite(f"{DESIGN}_fast_shift.lib", liberty("fast", "shift", scale=1.0)),
     f"{DESIGN}_fast_shift.lib has a clock-to-output of 50, not below the typical corner's 37.5"),
    ("model_without_conditions", edit(f"{DESIGN}_typical_func.lib", lambda text: remove_line(text, "  nom_voltage")),
     "lacks the library name, nom_voltage, nom_temperature or time_unit"),
    ("model_lacks_clock", edit(f"{DESIGN}_slow_func.lib", lambda text: text.replace(
        'pin("clk_reg") {\n      direction : input;\n      clock : true;\n',
        'pin("clk_reg") {\n      direction : input;\n')),
     f"{DESIGN}_slow_func.lib has the clock pins clk_core, the func mode clocks on clk_core, clk_reg"),
    ("arc_on_other_clock", edit(f"{DESIGN}_slow_shift.lib", lambda text: text.replace(
        'related_pin : "clk_core";\n          timing_type : setup_rising;',
        'related_pin : "clk_reg";\n          timing_type : setup_rising;')),
     f"{DESIGN}_slow_shift.lib: flit_in[0] has a setup_rising arc from clk_reg, the shift constraints time it on clk_core"),
    ("arc_from_data_pin", edit(f"{DESIGN}_fast_func.lib", lambda text: text.replace(
        'related_pin : "clk_core";\n        timing_type : rising_edge;',
        'related_pin : "scan_en";\n        timing_type : rising_edge;')),
     f"{DESIGN}_fast_func.lib: flit_out has a rising_edge arc from scan_en, which is no clock pin"),
    ("func_constraints_as_shift", copy(f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"),
     f"{DESIGN}_shift.sdc gives clk_core a period of 1176 on clk_core, the shift mode 10000 on clk_core"),
    ("wrong_period", edit(f"{DESIGN}_func.sdc", lambda text: text.replace("-period 10000.0000", "-period 5000.0000")),
     f"{DESIGN}_func.sdc gives clk_reg a period of 5000 on clk_reg, the func mode 10000 on clk_reg"),
    ("constraints_lack_clock", edit(f"{DESIGN}_shift.sdc", lambda text: remove_line(text, "create_clock -name clk_reg")),
     f"{DESIGN}_shift.sdc lacks the clock clk_reg of the shift mode"),
    ("scan_enable_free", edit(f"{DESIGN}_shift.sdc", lambda text: remove_line(text, "set_case_analysis")),
     f"{DESIGN}_shift.sdc holds scan_en at no value, the shift mode at 1"),
    ("driving_cell_kept", edit(f"{DESIGN}_func.sdc", lambda text: text
                               + "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {flit_in[0]}]\n"),
     f"{DESIGN}_func.sdc has set_driving_cell"),
    ("constraints_name_other_port", edit(f"{DESIGN}_func.sdc", lambda text: text
                                         + "set_load -pin_load 10.0000 [get_ports {flit_out[1]}]\n"),
     f"{DESIGN}_func.sdc names 1 ports that the netlist lacks, the first flit_out[1]"),
    ("unread_clock", edit(f"{DESIGN}_shift.sdc", lambda text: text.replace(
        "-period 10000.0000 [get_ports {clk_core}]", "-period $shift_period [get_ports {clk_core}]")),
     "can't read the clock in"),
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
    for name in (f"{DESIGN}.v", f"{DESIGN}.lef", f"{DESIGN}.def"):
        shutil.copy(GOOD / name, folder / name)
    for mode in MODES:
        shutil.copy(GOOD / f"{DESIGN}_{mode}.sdc", folder / f"{DESIGN}_{mode}.sdc")
    for corner in CORNERS:
        shutil.copy(GOOD / f"{DESIGN}.spef", folder / f"{DESIGN}_{corner}.spef")
        for mode in MODES:
            (folder / f"{DESIGN}_{corner}_{mode}.lib").write_text(liberty(corner, mode))
    (folder / f"{DESIGN}.gds").write_bytes(GDS)
    (folder / f"{DESIGN}.odb").write_bytes(DATABASE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("no check command given")

    out = Path(args.out)
    kit = out / "kit"
    kit.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        (kit / f"{corner}.lib").write_text(kit_library(corner))
    inputs = ["--def", str(GOOD / "outline.def"), "--settings", str(GOOD / "settings.tcl"), "--rules", str(GOOD / "rules.json"),
              "--modes", *(f"{mode}={GOOD / f'mode_{mode}.sdc'}" for mode in MODES),
              "--corner-libraries", *(f"{corner}={kit / f'{corner}.lib'}" for corner in CORNERS)]
    passed = failed = 0
    for name, fault, expected in CASES:
        folder = out / name
        good_set(folder)
        if fault and not fault(folder):
            print(f"MISS {name}: the fault could not be planted")
            failed += 1
            continue
        result = subprocess.run(command + ["--views", str(folder)] + inputs, capture_output=True, text=True)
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
