#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+)$")


class DefText:
    def __init__(self, text):
        components = re.search(r"^COMPONENTS\s+\d+\s*;\n(.*?)^END COMPONENTS", text, re.S | re.M)
        nets = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
        if not components or not nets or nets.start() < components.end():
            raise SystemExit("the DEF has no COMPONENTS section ahead of a NETS section")
        self.head = text[:components.start()]
        self.middle = text[components.end():nets.start()]
        self.tail = text[nets.end():]
        self.components = [line for line in components.group(1).splitlines(keepends=True) if line.strip()]
        self.nets = re.split(r"(?<=;)\n", nets.group(1).rstrip("\n"))
        self.nets = [entry + "\n" for entry in self.nets if entry.strip()]
        self.component_index = {line.split()[1]: index for index, line in enumerate(self.components)}
        self.net_index = {entry.split()[1]: index for index, entry in enumerate(self.nets)}
        self.pin_net = {}
        self.instance_pins = {}
        for name, index in self.net_index.items():
            head = self.nets[index].split("+", 1)[0]
            for connection in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                self.pin_net[connection] = name
                self.instance_pins.setdefault(connection[0], set()).add(connection[1])

    def text(self):
        components = [line for line in self.components if line is not None]
        nets = [entry for entry in self.nets if entry is not None]
        return (f"{self.head}COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS{self.middle}"
                f"NETS {len(nets)} ;\n{''.join(nets)}END NETS{self.tail}")

    def master(self, name):
        return self.components[self.component_index[name]].split()[2]

    def place(self, name):
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", self.components[self.component_index[name]])
        return int(found.group(1)), int(found.group(2)), found.group(3)

    def set_master(self, name, master):
        index = self.component_index[name]
        words = self.components[index].split(" ")
        position = words.index(name) + 1
        words[position] = master
        self.components[index] = " ".join(words)

    def move(self, name, dx, dy):
        x, y, orientation = self.place(name)
        index = self.component_index[name]
        self.components[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x + dx} {y + dy} )", self.components[index], count=1)

    def add_component(self, name, master, x, y, orientation):
        self.component_index[name] = len(self.components)
        self.components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;\n")

    def remove_component(self, name):
        for pin in sorted(self.instance_pins.get(name, ())):
            self.disconnect(name, pin)
        self.components[self.component_index.pop(name)] = None

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def pins_on(self, net):
        head = self.nets[self.net_index[net]].split("+", 1)[0]
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def disconnect(self, instance, pin):
        net = self.pin_net.pop((instance, pin))
        self.instance_pins[instance].discard(pin)
        index = self.net_index[net]
        entry = self.nets[index]
        cut = entry.find("+") if "+" in entry else len(entry)
        head = re.sub(r" ?\( %s %s \)" % (re.escape(instance), re.escape(pin)), "", entry[:cut], count=1)
        self.nets[index] = head + entry[cut:]
        return net

    def connect(self, net, instance, pin):
        if (instance, pin) in self.pin_net:
            self.disconnect(instance, pin)
        if net not in self.net_index:
            self.net_index[net] = len(self.nets)
            self.nets.append(f"    - {net} + USE SIGNAL ;\n")
        index = self.net_index[net]
        entry = self.nets[index]
        start = entry.index(net) + len(net)
        self.nets[index] = f"{entry[:start]} ( {instance} {pin} ){entry[start:]}"
        self.pin_net[(instance, pin)] = net
        self.instance_pins.setdefault(instance, set()).add(pin)


def spares_of(design):
    clusters = {}
    for name in design.component_index:
        found = SPARE_NAME.match(name)
        if found:
            clusters.setdefault(int(found.group(1)), {})[found.group(2)] = name
    if len(clusters) < 12:
        raise SystemExit(f"the DEF holds {len(clusters)} spare clusters, too few to plant the cases in")
    return clusters


def free_gate(design, kinds, master_prefix):
    for kind, name in sorted(kinds.items()):
        if kind.startswith("gate") and design.master(name).startswith(master_prefix):
            return name
    raise SystemExit(f"no {master_prefix} spare in the cluster")


def chain_successor(design, net):
    # the flop or scan output behind a chain net, through the buffers that repair puts on it
    for instance, pin in design.pins_on(net):
        if pin == "SI":
            return instance, pin
        if instance != "PIN" and design.master(instance).startswith("BUF") and pin == "A":
            found = chain_successor(design, design.net(instance, "Y"))
            if found:
                return found
    return None


def plant_missing_spare(design, clusters):
    name = free_gate(design, clusters[3], "NOR2x1")
    design.remove_component(name)
    return f"cluster 3 lacks {name}"


def plant_wrong_type(design, clusters):
    name = free_gate(design, clusters[5], "NAND2x1")
    design.set_master(name, design.master(name).replace("NAND2x1", "NAND2x2"))
    return "cluster 5 holds 2 NAND2x2_ASAP7_75t_R where the rule has 1"


def plant_untied_input(design, clusters):
    name = free_gate(design, clusters[7], "AOI21x1")
    design.disconnect(name, "B")
    return f"input B of free {name} is unconnected"


def plant_input_on_other_tie(design, clusters):
    name = free_gate(design, clusters[8], "XOR2x1")
    design.connect(f"spare_c{9:03d}_low", name, "A")
    return f"input A of free {name} is on spare_c009_low, not on its own tie spare_c008_low"


def plant_flop_on_register_clock(design, clusters):
    name = clusters[10]["flop2"]
    design.connect("clk_reg", name, "CLK")
    return f"CLK of {name} traces back to port clk_reg, not to port clk_core"


def plant_flop_off_chain(design, clusters):
    name = clusters[11]["flop1"]
    design.disconnect(name, "SI")
    return f"{name} is on no scan chain"


def bypass(design, flop):
    # join the nets on either side of a flop in its chain, leaving its QN net to it alone
    before, after = design.net(flop, "SI"), design.net(flop, "QN")
    design.disconnect(flop, "SI")
    for instance, pin in design.pins_on(after):
        if (instance, pin) != (flop, "QN"):
            design.connect(before, instance, pin)
    return after


def plant_flop_in_register_chain(design, clusters):
    # take the flop out of its chain, then put it first in chain 15
    name = clusters[4]["flop3"]
    after = bypass(design, name)
    entry = design.net("PIN", "scan_in[15]")
    first = chain_successor(design, entry)
    if not first:
        raise SystemExit("chain 15 has no first flop")
    design.connect(after, *first)
    design.connect(entry, name, "SI")
    return f"{name} is in scan chain 15, outside chains 0 to 14"


def plant_cluster_off_grid(design, clusters):
    # a third of a pitch in x and y, well past the tolerance of the centre
    for name in clusters[6].values():
        design.move(name, 6000, 6000)
    return "cluster 6 has its centre at"


def plant_missing_tie(design, clusters):
    design.remove_component(clusters[2]["tielo"])
    return "net spare_c002_low is driven by nothing, not by spare_c002_tielo alone"


def plant_thinned_array(design, clusters):
    # every other cluster gone halves both shares
    for index in sorted(clusters)[1::2]:
        for kind, name in clusters[index].items():
            if kind.startswith("flop"):
                bypass(design, name)
            design.remove_component(name)
        design.nets[design.net_index.pop(f"spare_c{index:03d}_low")] = None
    return "spare flops are"


def plant_unparsed(design, clusters):
    name = clusters[1]["gate00"]
    index = design.component_index[name]
    design.components[index] = design.components[index].replace("+ PLACED (", "+ PLACED", 1)
    return f"can't parse the placement of {name}"


def use_spares(design, clusters):
    # an ECO's use of three spares: a gate takes a function net and drives a load, a flop takes function data
    kinds = clusters[0]
    gate = free_gate(design, kinds, "NAND2x1")
    buffer = free_gate(design, kinds, "BUFx2")
    flop = kinds["flop0"]
    function = next(net for net in design.net_index if not net.startswith(("spare_", "clk", "scan", "VDD", "VSS"))
                    and len(design.pins_on(net)) >= 3)
    load = next(connection for connection in design.pins_on(function) if connection[0] != "PIN" and connection[1] in ("A", "B"))
    design.connect(function, gate, "A")
    design.connect(f"{gate}_y", gate, "Y")
    design.connect(f"{gate}_y", buffer, "A")
    design.connect(f"{gate}_z", buffer, "Y")
    design.connect(f"{gate}_z", *load)
    design.connect(function, flop, "D")
    return [gate, buffer, flop]


CASES = [
    ("missing_spare", plant_missing_spare),
    ("wrong_type", plant_wrong_type),
    ("untied_input", plant_untied_input),
    ("input_on_other_tie", plant_input_on_other_tie),
    ("flop_on_register_clock", plant_flop_on_register_clock),
    ("flop_off_chain", plant_flop_off_chain),
    ("flop_in_register_chain", plant_flop_in_register_chain),
    ("cluster_off_grid", plant_cluster_off_grid),
    ("missing_tie", plant_missing_tie),
    ("thinned_array", plant_thinned_array),
    ("unparsed_placement", plant_unparsed),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the base that passes the check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    good = Path(args.def_file).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    expected = {"good": {"def": args.def_file, "pass": True}}
    for name, plant in CASES:
        design = DefText(good)
        message = plant(design, spares_of(design))
        (out / f"{name}.def").write_text(design.text())
        expected[name] = {"def": str(out / f"{name}.def"), "fail": message}
    design = DefText(good)
    used = use_spares(design, spares_of(design))
    (out / "spares_used.def").write_text(design.text())
    expected["spares_used"] = {"def": str(out / "spares_used.def"), "pass": True, "used": used}
    (out / "cases.json").write_text(json.dumps(expected, indent=1) + "\n")
    print(f"{len(expected)} cases written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
