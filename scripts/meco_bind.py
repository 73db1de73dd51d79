#!/usr/bin/env python3
"""Bind a patch netlist onto the free spare cells of a routed base and write the netlist edits.

The patch is a flat netlist of spare types only. Its ports meet the base at the pins that the cut file names,
and its registers take spare flops. Each cell takes the free spare of its type nearest to where its
connections pull it, the registers first, then the gates from the base's pins inwards.
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"spare_c(\d+)_(\w+)$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with master and place, and the pins of every net, of a DEF."""
    components = {}
    nets = defaultdict(list)
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if not match:
                    sys.exit(f"meco_bind: can't parse component line: {text}")
                components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    current = unescape(text.split()[1])
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    continue
                head = text.split("+")[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if inst != "PIN":
                        nets[current].append((unescape(inst), pin))
                if "+" in text or text.endswith(";"):
                    current = None
    if not components or not nets:
        sys.exit(f"meco_bind: no components or nets in {path}")
    return components, nets


def read_patch(path):
    """Ports, cells and assigns of a flat patch netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in [item.strip() for item in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text,
                                          flags=re.MULTILINE | re.DOTALL):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin] = unescape(net.strip())
        cells.append((unescape(name), master, pins))
    assigns = {unescape(left.strip()): unescape(right.strip())
               for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text)}
    if not cells:
        sys.exit(f"meco_bind: no cells in {path}")
    return ports, cells, assigns


def read_cut(path):
    """Port bits on base pins, and registers on spare flops."""
    joins = {}
    registers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "pin" and len(words) == 4:
            joins[words[1]] = (words[2], words[3])
        elif words[0] == "register" and len(words) == 4:
            registers.append((words[1], words[2], words[3]))
        else:
            sys.exit(f"meco_bind: {path}:{number}: can't parse '{line}'")
    return joins, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF")
    parser.add_argument("--patch", required=True, help="the patch netlist, spare types only")
    parser.add_argument("--cut", required=True, help="port bits on base pins, and the patch's registers")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R", help="master of the spare flops")
    parser.add_argument("--buffer", action="append", default=[],
                        help="input ports, by prefix, that reach the patch through a spare buffer beside their base pin")
    parser.add_argument("--critical", nargs=2, metavar=("FROM", "TO"),
                        help="port prefixes whose paths through the patch weigh most in its wire length")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, nets = read_def(args.def_path)
    ports, cells, assigns = read_patch(args.patch)
    joins, registers = read_cut(args.cut)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    net_of_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of_pin[pin] = net

    # free spares by master, with their places
    free = defaultdict(list)
    ties = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        if match.group(2) == "tielo":
            ties[match.group(1)] = net_of_pin.get((name, "L"))
            continue
        if match.group(2) == "tiehi":
            continue
        free[master].append(name)
    if not free:
        sys.exit("meco_bind: the base has no spare cells")

    # every patch net resolved through its assigns
    def resolve(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    for port, direction in ports.items():
        if port not in joins and not any(port in (data, output) for _, data, output in registers):
            sys.exit(f"meco_bind: port {port} is neither on a base pin nor on a register")
    for port, (inst, pin) in joins.items():
        if port not in ports:
            sys.exit(f"meco_bind: the cut names {port}, which the patch lacks")
        if inst not in components:
            sys.exit(f"meco_bind: the base has no instance {inst}")

    # a base register's output feeds the patch through one buffer at the nearest spare, to keep the patch's
    # wiring off the register's own paths
    buffered = {}
    for port, (inst, pin) in sorted(joins.items()):
        if ports[port] == "input" and any(port.startswith(prefix) for prefix in args.buffer):
            inner = "buffered_" + port
            buffered[port] = inner
    if buffered:
        cells = [(name, master, {pin: buffered.get(resolve(net), net) for pin, net in pins.items()})
                 for name, master, pins in cells]
        for port, inner in sorted(buffered.items()):
            cells.append(("meco_buffer_" + re.sub(r"[^A-Za-z0-9_]", "_", port), "BUFx4_ASAP7_75t_R", {"A": port, "Y": inner}))

    # the patch's cells and registers as nodes, their nets as edges
    nodes = [(name, master, pins) for name, master, pins in cells]
    for register, data, output in registers:
        nodes.append((register, args.flop, {"D": data, "QN": output}))
    pins_of_net = defaultdict(list)
    for index, (_, master, pins) in enumerate(nodes):
        for pin, net in pins.items():
            pins_of_net[resolve(net)].append((index, pin))

    # nets on the paths between the critical ports weigh ten times the others
    weight = defaultdict(lambda: 1)
    if args.critical:
        def reach(starts, forward):
            seen = set(starts)
            pending = list(starts)
            while pending:
                net = pending.pop()
                for index, pin in pins_of_net[net]:
                    _, master, pins = nodes[index]
                    is_output = pin in ("Y", "QN", "CON", "SN")
                    if is_output == forward:
                        continue
                    for other_pin, other in pins.items():
                        other = resolve(other)
                        if (other_pin in ("Y", "QN", "CON", "SN")) == forward and other not in seen:
                            seen.add(other)
                            pending.append(other)
            return seen
        sources = {resolve(port) for port in ports if port.startswith(args.critical[0])}
        sinks = {resolve(port) for port in ports if port.startswith(args.critical[1])}
        for net in reach(sources, True) & reach(sinks, False):
            weight[net] = 10
    for port in buffered:
        weight[resolve(port)] = 10

    # fixed points: the base pins that each patch net meets
    dbu_place = {}
    for port, (inst, pin) in joins.items():
        _, x, y = components[inst]
        dbu_place.setdefault(resolve(port), []).append((x, y))

    def place_of_net(net, placed):
        points = list(dbu_place.get(net, []))
        for index, _ in pins_of_net[net]:
            if index in placed:
                points.append(placed[index])
        return points

    # pull of each node toward its nets, relaxed over the unbound nodes
    def relax(placed, rounds=60):
        guess = dict(placed)
        for index in range(len(nodes)):
            guess.setdefault(index, None)
        for _ in range(rounds):
            for index, (_, _, pins) in enumerate(nodes):
                if index in placed:
                    continue
                points = []
                for net in map(resolve, pins.values()):
                    points.extend(dbu_place.get(net, []) * weight[net])
                    points.extend([guess[other] for other, _ in pins_of_net[net] if other != index and guess[other]] * weight[net])
                if points:
                    guess[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return guess

    # spares of one function and any drive are alike to the patch
    def group(master):
        return re.sub(r"x\d+(?:p\d+)?f?_", "_", master)

    pools = defaultdict(list)
    for master, spares in free.items():
        pools[group(master)].extend(spares)

    # first pass: registers, then gates from the base's pins inwards, each on the nearest free spare
    order = [index for index, node in enumerate(nodes) if node[0] in {r[0] for r in registers}]
    order += sorted((index for index in range(len(nodes)) if index not in order),
                    key=lambda index: -sum(1 for net in map(resolve, nodes[index][2].values()) if net in dbu_place))
    placed = {}
    binding = {}
    buffer_nodes = [index for index, node in enumerate(nodes) if node[0].startswith("meco_buffer_")]
    order = buffer_nodes + [index for index in order if index not in buffer_nodes]
    guess = relax(placed)
    for index in buffer_nodes:
        guess[index] = dbu_place[resolve(nodes[index][2]["A"])][0]
    for index in order:
        name, master, pins = nodes[index]
        if guess[index] is None:
            sys.exit(f"meco_bind: {name} has no connection to the base")
        candidates = pools.get(group(master), [])
        if not candidates:
            sys.exit(f"meco_bind: no free spare like {master} left for {name}")
        best = min(candidates, key=lambda spare: abs(components[spare][1] - guess[index][0])
                   + abs(components[spare][2] - guess[index][1]))
        candidates.remove(best)
        binding[index] = best
        placed[index] = components[best][1:]
        if len(placed) % 25 == 0 and len(placed) >= len(buffer_nodes):
            guess = relax(placed)

    # then moves and swaps within a function while the patch's wire length falls
    nets_of_node = [sorted(set(map(resolve, pins.values())) - {"1'b0", "1'h0", "1'b1", "1'h1"})
                    for _, _, pins in nodes]

    def length(net):
        points = list(dbu_place.get(net, [])) + [placed[other] for other, _ in pins_of_net[net]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cost(indexes):
        nets = set()
        for index in indexes:
            nets.update(nets_of_node[index])
        return sum(weight[net] * length(net) for net in nets)

    reach = 60000
    members = defaultdict(list)
    for index, (_, master, _) in enumerate(nodes):
        members[group(master)].append(index)
    for _ in range(8):
        moved = 0
        for index, (_, master, _) in enumerate(nodes):
            kind = group(master)
            here = placed[index]
            before = cost([index])
            best = (0, None)
            for spare in pools[kind]:
                there = components[spare][1:]
                if abs(there[0] - here[0]) + abs(there[1] - here[1]) > reach:
                    continue
                placed[index] = there
                gain = before - cost([index])
                placed[index] = here
                if gain > best[0]:
                    best = (gain, ("move", spare))
            for other in members[kind]:
                if other == index:
                    continue
                pair_before = cost([index, other])
                placed[index], placed[other] = placed[other], placed[index]
                gain = pair_before - cost([index, other])
                placed[index], placed[other] = placed[other], placed[index]
                if gain > best[0]:
                    best = (gain, ("swap", other))
            if best[1] is None:
                continue
            action, target = best[1]
            if action == "move":
                pools[kind].remove(target)
                pools[kind].append(binding[index])
                binding[index] = target
                placed[index] = components[target][1:]
            else:
                binding[index], binding[target] = binding[target], binding[index]
                placed[index], placed[target] = placed[target], placed[index]
            moved += 1
        if not moved:
            break

    # distance of each bound spare from the pins it joins, in um
    dbu = 1000.0
    report = ["patch_cell,type,spare,x_um,y_um,farthest_um"]
    farthest_all = 0.0
    for index, (name, master, pins) in enumerate(nodes):
        x, y = placed[index]
        farthest = 0.0
        for net in map(resolve, pins.values()):
            for point in place_of_net(net, placed):
                farthest = max(farthest, (abs(point[0] - x) + abs(point[1] - y)) / dbu)
        farthest_all = max(farthest_all, farthest)
        report.append(f"{name},{components[binding[index]][0]},{binding[index]},{x / dbu:.3f},{y / dbu:.3f},{farthest:.1f}")
    (out / "binding.csv").write_text("\n".join(report) + "\n")

    # edits: each patch net becomes a base net, either the one at its cut pin or a new one
    edit = ["set block [ord::get_db_block]",
            "proc pin_of {inst pin} {",
            "    set found [[ord::get_db_block] findInst $inst]",
            "    if {$found eq \"NULL\"} { error \"no instance $inst\" }",
            "    set iterm [$found findITerm $pin]",
            "    if {$iterm eq \"NULL\"} { error \"no pin $pin on $inst\" }",
            "    return $iterm",
            "}",
            "proc net_of {name} {",
            "    set net [[ord::get_db_block] findNet $name]",
            "    if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }",
            "    return $net",
            "}"]
    changed = set()
    base_net = {}
    for port, (inst, pin) in joins.items():
        net = resolve(port)
        if ports[port] == "input":
            existing = net_of_pin.get((inst, pin))
            if existing is None:
                sys.exit(f"meco_bind: {inst}/{pin} is on no net")
            base_net[net] = existing
    # a register's output stays on its scan chain's net, which the patch then reads
    register_index = {node[0]: index for index, node in enumerate(nodes)}
    for register, _, output in registers:
        chain = net_of_pin.get((binding[register_index[register]], "QN"))
        if chain is None:
            sys.exit(f"meco_bind: the spare flop of {register} drives no scan chain")
        base_net[resolve(output)] = chain
    for net in pins_of_net:
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            continue
        name = base_net.get(net, "meco_" + re.sub(r"[^A-Za-z0-9_]", "_", net))
        changed.add(name)
        for index, pin in pins_of_net[net]:
            spare = binding[index]
            old = net_of_pin.get((spare, pin))
            if old == name:
                continue
            if old:
                changed.add(old)
                edit.append(f"[pin_of {{{spare}}} {pin}] disconnect")
            edit.append(f"[pin_of {{{spare}}} {pin}] connect [net_of {{{name}}}]")
    for port, (inst, pin) in joins.items():
        if ports[port] != "output":
            continue
        net = resolve(port)
        name = base_net.get(net, "meco_" + re.sub(r"[^A-Za-z0-9_]", "_", net))
        old = net_of_pin.get((inst, pin))
        if old:
            changed.add(old)
        edit.append(f"[pin_of {{{inst}}} {pin}] disconnect")
        edit.append(f"[pin_of {{{inst}}} {pin}] connect [net_of {{{name}}}]")
        changed.add(name)
    for net in ("1'b0", "1'h0", "1'b1", "1'h1"):
        for index, pin in pins_of_net.get(net, []):
            spare = binding[index]
            cluster = SPARE.match(spare).group(1)
            if net.endswith("0"):
                tie = ties[cluster]
            else:
                tie = f"spare_c{cluster}_high"
                edit.append(f"[pin_of spare_c{cluster}_tiehi H] connect [net_of {tie}]")
            old = net_of_pin.get((spare, pin))
            if old != tie:
                if old:
                    changed.add(old)
                edit.append(f"[pin_of {{{spare}}} {pin}] disconnect")
                edit.append(f"[pin_of {{{spare}}} {pin}] connect [net_of {{{tie}}}]")
                changed.add(tie)
    # repair may not touch the spares, so each bound one is freed for its edits and held again after them
    touched = sorted({binding[index] for index in binding} | {
        f"spare_c{SPARE.match(binding[index]).group(1)}_tiehi" for index in binding})
    hold = [f"[[ord::get_db_block] findInst {{{spare}}}] setDoNotTouch" for spare in touched]
    edit = edit[:13] + [line + " 0" for line in hold] + edit[13:] + [line + " 1" for line in hold
                                                                     if "_flop" not in line]
    (out / "edit.tcl").write_text("\n".join(edit) + "\n")
    (out / "changed_nets.txt").write_text("\n".join(sorted(changed)) + "\n")

    used = defaultdict(int)
    for index in binding:
        used[components[binding[index]][0]] += 1
    left = defaultdict(int)
    for spares in pools.values():
        for spare in spares:
            left[components[spare][0]] += 1
    total = sum(length(net) for net in pins_of_net if net not in ("1'b0", "1'h0", "1'b1", "1'h1")) / dbu
    print(f"meco_bind: {len(nodes)} patch cells on spares, {len(changed)} nets changed, "
          f"patch wire length {total:.0f} um, farthest pin {farthest_all:.1f} um")
    for master in sorted(set(used) | set(left)):
        print(f"  {master}: {used[master]} used, {left[master]} left free")


if __name__ == "__main__":
    main()
