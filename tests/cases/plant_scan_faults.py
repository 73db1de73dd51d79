#!/usr/bin/env python3
"""Copy the placed netlist with three scan faults, and require the scan check to name the chains they break.

The check command follows '--', without its --netlist and --out.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CUT_CHAIN, CUT_POSITION = 3, 600
SWAP = ((6, 300), (9, 900))


def parse(text):
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in ("input", "output", "wire", "assign"):
            instances[found.group(2)] = (found.group(1), dict(PIN.findall(found.group(3))))
    return instances


def trace_chains(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, master, pin))

    def next_flop(net):
        # through the buffers that repair put on the scan nets
        for name, master, pin in loads.get(net, []):
            if pin == "SI":
                return name
            if master.startswith("BUF"):
                found = next_flop(instances[name][1]["Y"])
                if found:
                    return found
        return None

    chains = []
    for index in range(16):
        chain, flop = [], next_flop(f"scan_in[{index}]")
        while flop:
            chain.append(flop)
            flop = next_flop(instances[flop][1]["QN"])
        chains.append(chain)
    return chains


def replace_pin(text, name, pin, net):
    start = text.index(f" {name} ")
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", statement, count=1)
    if changed == statement:
        raise SystemExit(f"could not plant a fault on {name}.{pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("no check command given")

    text = Path(args.netlist).read_text()
    instances = parse(text)
    chains = trace_chains(instances)
    print("chain lengths traced in the netlist: " + " ".join(str(len(chain)) for chain in chains))

    # a cut: one flop's scan input tied low
    cut = chains[CUT_CHAIN][CUT_POSITION]
    text = replace_pin(text, cut, "SI", "1'b0")

    # a swap: two flops of different chains exchange their scan inputs
    (chain_a, position_a), (chain_b, position_b) = SWAP
    flop_a, flop_b = chains[chain_a][position_a], chains[chain_b][position_b]
    net_a, net_b = instances[flop_a][1]["SI"], instances[flop_b][1]["SI"]
    text = replace_pin(replace_pin(text, flop_a, "SI", net_b), flop_b, "SI", net_a)

    # a clock gate whose test enable is held low, on a gate whose flops lie in other chains
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain}
    gated = None
    for name, (master, pins) in sorted(instances.items()):
        if master.startswith("ICG"):
            flops = [flop for flop, (_, flop_pins) in instances.items() if flop_pins.get("CLK") == pins["GCLK"] and flop in chain_of]
            hit = {chain_of[flop] for flop in flops}
            if flops and not hit & {CUT_CHAIN, chain_a, chain_b}:
                gated = (name, sorted(hit))
                break
    if not gated:
        raise SystemExit("no clock gate found for the third fault")
    text = replace_pin(text, gated[0], "SE", "1'b0")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "scan_faults.v"
    netlist.write_text(text)
    expected = {CUT_CHAIN: f"cut at {cut}", chain_a: f"swapped with chain {chain_b}", chain_b: f"swapped with chain {chain_a}"}
    for chain in gated[1]:
        expected.setdefault(chain, f"behind clock gate {gated[0]} with its test enable low")

    result = subprocess.run(command + ["--netlist", str(netlist), "--out", str(out / "check")], capture_output=True, text=True)
    (out / "check.log").write_text(result.stdout + result.stderr)
    failed = {int(number) for number in re.findall(r"^chain (\d+): \d+ of \d+ bits wrong", result.stdout, re.M)}
    missed = 0
    for chain, fault in sorted(expected.items()):
        if chain in failed:
            print(f"caught chain {chain}, {fault}")
        else:
            print(f"MISS chain {chain}, {fault}")
            missed += 1
    for chain in sorted(failed - set(expected)):
        print(f"MISS chain {chain} reported broken with no fault planted")
        missed += 1
    if result.returncode == 0 or "SCAN CHECK FAIL" not in result.stdout:
        print(f"MISS the scan check passed the faulty netlist, see {out / 'check.log'}")
        missed += 1
    print(f"{len(expected) - missed if missed <= len(expected) else 0} of {len(expected)} faulty chains caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
