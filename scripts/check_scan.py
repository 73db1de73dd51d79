#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
MARGIN_CYCLES = 200

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Failure(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
            raise Failure(f"{path}:{number}: can't parse '{line[:80]}'")
        chains[int(words[0])] = int(words[1])
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise Failure(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} ran past {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"{what} could not start: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise Failure(f"{what} exited {result.returncode}, see {log}\n" + "\n".join(tail))


def cell_models(netlist, liberty, models, out, timeout):
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M)) - {"module"}
    for model in models:
        masters -= set(re.findall(r"^module\s+(\w+)", Path(model).read_text(), re.M))
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    cells = out / "cells.v"
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], out / "cells.log", timeout, "cell models")
    known = set(re.findall(r"^module (\w+)", cells.read_text(), re.M))

    # liberty reading leaves out the clock gates, whose latch is written here
    gates = sorted(master for master in masters if master.startswith("ICG"))
    (out / "clock_gates.v").write_text("".join(ICG_MODEL.format(name=name) for name in gates))
    return cells, out / "clock_gates.v", masters - known - set(gates)


def compare(lines, chains):
    scan_out, scan_in = [], []
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "V":
            if int(words[1]) != len(scan_out):
                raise Failure(f"cycle {words[1]} out of order in the simulation output")
            scan_out.append(int(words[2], 16))
            scan_in.append(int(words[3], 16))
    if not scan_out:
        raise Failure("the simulation printed no cycles")

    # a bit driven before edge k leaves flop L after edge k+L-1, inverted once per flop
    faults = 0
    for chain, length in sorted(chains.items()):
        inverted = length % 2
        expected = [(scan_in[cycle - length] >> chain & 1) ^ inverted for cycle in range(length, len(scan_out))]
        seen = [scan_out[cycle] >> chain & 1 for cycle in range(length, len(scan_out))]
        wrong = sum(a != b for a, b in zip(expected, seen))
        if wrong:
            faults += 1
            print(f"chain {chain}: {wrong} of {len(seen)} bits wrong at scan_out[{chain}], "
                  f"expected {length} flops and {'an inverted' if inverted else 'a true'} output, "
                  f"{describe(scan_in, scan_out, chain)}")
        else:
            print(f"chain {chain}: {length} flops, {len(seen)} bits shifted through")
    return faults


def describe(scan_in, scan_out, chain):
    seen = [word >> chain & 1 for word in scan_out]
    if len(set(seen[len(seen) // 2:])) == 1:
        return f"output stuck at {seen[-1]}"
    for length in range(1, len(seen) - 16):
        for inverted in (0, 1):
            if all((scan_in[cycle - length] >> chain & 1) ^ inverted == seen[cycle] for cycle in range(length, len(seen))):
                return f"output matches {length} flops {'inverted' if inverted else 'true'}"
    return "output matches no shift of the input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.chains, args.bench, *args.model, *args.liberty]:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        if not args.liberty or not args.model:
            raise Failure("no Liberty or SRAM model given")
        chains = read_chains(args.chains)
        cells, gates, missing = cell_models(args.netlist, args.liberty, args.model, out, args.timeout)
        if missing:
            raise Failure(f"no model for {', '.join(sorted(missing))}")

        build = out / "obj"
        run(["verilator", "--binary", "--timing", "-O1", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb", "--Mdir", str(build),
             args.bench, args.netlist, str(cells), str(gates), *args.model],
            out / "build.log", args.timeout, "the scan bench build")

        cycles = max(chains.values()) + MARGIN_CYCLES
        log = out / "shift.log"
        run([str(build / "Vscan_shift_tb"), f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            log, args.timeout, "the scan shift simulation")
        lines = log.read_text().splitlines()
        if "SCAN DONE" not in lines:
            raise Failure(f"the scan shift simulation ended early, see {log}")
        faults = compare(lines, chains)
    except Failure as failure:
        print(f"SCAN CHECK FAIL {failure}")
        return 1
    if faults:
        print(f"SCAN CHECK FAIL {faults} of {CHAIN_COUNT} chains do not shift")
        return 1
    print(f"SCAN CHECK PASS {CHAIN_COUNT} chains, {sum(chains.values())} flops, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
