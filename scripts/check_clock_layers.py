#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
BUFFERS = ("BUF", "INV", "HB")
CLOCK_GATES = ("ICG",)
TREE_OUTPUTS = {"Y", "GCLK"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Failure(Exception):
    pass


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise Failure(f"DEF has no {name} section")
    return found.group(1)


def statements(body):
    for entry in body.split(";"):
        entry = entry.strip()
        if entry:
            if not entry.startswith("-"):
                raise Failure(f"can't parse '{entry[:80]}'")
            yield entry[1:].strip()


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(lef).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes


def read_components(body, sizes, dbu):
    boxes, masters = {}, {}
    for entry in statements(body):
        words = TOKEN.findall(entry)
        name, master = words[0], words[1]
        masters[name] = master
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if master not in sizes:
                    raise Failure(f"no LEF size for {master}")
                width, height = (round(size * dbu) for size in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes[name] = (x, y, x + width, y + height)
    return boxes, masters


def read_pins(body):
    # a square around each placed pin, as large as its farthest shape edge
    pins = {}
    for entry in statements(body):
        words = TOKEN.findall(entry)
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        if not placed or not layers:
            continue
        x, y = int(words[placed[0] + 2]), int(words[placed[0] + 3])
        reach = max(abs(int(words[layers[0] + offset])) for offset in (3, 4, 7, 8))
        pins[words[0]] = (x - reach, y - reach, x + reach, y + reach)
    return pins


def split_net(entry):
    words = TOKEN.findall(entry)
    name = words[0]
    connections = []
    index = 1
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise Failure(f"net {name}: can't parse connection near '{' '.join(words[index:index + 6])}'")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    return name, connections, words[index:]


def wires(name, words):
    # wire segments and patches as (layer, box), vias left out
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ROUTE_KEYWORDS:
            index += 2
            layer, last = None, None
            expect_layer = True
            while index < len(words) and words[index] != "+":
                word = words[index]
                if expect_layer:
                    layer, last, expect_layer = word, None, False
                    index += 1
                    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                        index += 1 if words[index] == "TAPER" else 2
                elif word == "NEW":
                    expect_layer = True
                    index += 1
                elif word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3):
                        raise Failure(f"net {name}: can't parse point ( {' '.join(values)} )")
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    if last and (x, y) != last:
                        yield layer, (min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1]))
                    last = (x, y)
                    index = end + 1
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")" or not last:
                        raise Failure(f"net {name}: can't parse RECT")
                    x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                    yield layer, (last[0] + min(x1, x2), last[1] + min(y1, y2), last[0] + max(x1, x2), last[1] + max(y1, y2))
                    index += 7
                elif word == "VIRTUAL":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise Failure(f"net {name}: can't parse VIRTUAL")
                    x = last[0] if words[index + 2] == "*" and last else int(words[index + 2])
                    y = last[1] if words[index + 3] == "*" and last else int(words[index + 3])
                    last = (x, y)
                    index += 5
                elif word == "MASK":
                    index += 2
                elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
                    # a via, with an optional orientation
                    index += 1
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                else:
                    raise Failure(f"net {name}: can't parse routing word '{word}'")
        else:
            index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for cell outlines")
    parser.add_argument("--rules", required=True, help="rules.json of the manufacturability rules")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--pin-access-um", type=float, default=0.5)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.rules, *args.lef]:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        if not args.clock:
            raise Failure("no clock port given")
        allowed = set(json.loads(Path(args.rules).read_text()).get("clock_layers") or [])
        if not allowed:
            raise Failure(f"{args.rules} names no clock layers")
        text = Path(args.def_file).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise Failure("DEF has no UNITS")
        dbu = int(units.group(1))
        boxes, masters = read_components(section(text, "COMPONENTS"), cell_sizes(args.lef), dbu)
        pins = read_pins(section(text, "PINS"))

        nets, routing, net_of = {}, {}, {}
        for entry in statements(section(text, "NETS")):
            name, connections, rest = split_net(entry)
            nets[name] = connections
            routing[name] = rest
            for instance, pin in connections:
                net_of[(instance, pin)] = name
    except (Failure, OSError, IndexError, ValueError) as failure:
        print(f"CLOCK LAYER CHECK FAIL {failure}")
        return 1

    # trace each clock through buffers, inverters and clock gates, where a net that feeds a buffer is above the leaves
    trunk, leaves, stack, seen = [], 0, [], set()
    for clock in args.clock:
        found = [name for name, connections in nets.items() if ("PIN", clock) in connections]
        if len(found) != 1:
            print(f"CLOCK LAYER CHECK FAIL clock port {clock} is on {len(found)} nets")
            return 1
        stack.append(found[0])
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        tree_loads = 0
        for instance, pin in nets[name]:
            master = masters.get(instance, "")
            if instance == "PIN" or not master.startswith(BUFFERS + CLOCK_GATES) or pin in TREE_OUTPUTS:
                continue
            tree_loads += master.startswith(BUFFERS)
            for output in TREE_OUTPUTS:
                if (instance, output) in net_of:
                    stack.append(net_of[(instance, output)])
        if tree_loads:
            trunk.append(name)
        else:
            leaves += 1

    margin = round(args.pin_access_um * dbu)
    faults, unrouted, checked_length = [], [], 0
    try:
        for name in sorted(trunk):
            near = [boxes[instance] for instance, _ in nets[name] if instance in boxes]
            near += [pins[pin] for instance, pin in nets[name] if instance == "PIN" and pin in pins]
            segments = list(wires(name, routing[name]))
            if not segments:
                unrouted.append(name)
            for layer, (x1, y1, x2, y2) in segments:
                checked_length += (x2 - x1) + (y2 - y1)
                if layer in allowed:
                    continue
                if any(x1 >= bx1 - margin and y1 >= by1 - margin and x2 <= bx2 + margin and y2 <= by2 + margin
                       for bx1, by1, bx2, by2 in near):
                    continue
                faults.append((name, layer, (x1, y1, x2, y2)))
    except (Failure, IndexError, ValueError) as failure:
        print(f"CLOCK LAYER CHECK FAIL {failure}")
        return 1

    print(f"{Path(args.def_file).name}: {len(trunk)} clock nets above the leaves, {leaves} leaf nets, "
          f"{checked_length / dbu:.1f} um of trunk wiring, allowed layers {', '.join(sorted(allowed))}, "
          f"pin access within {args.pin_access_um} um of a cell or port")
    by_layer = defaultdict(float)
    for name, layer, (x1, y1, x2, y2) in faults:
        by_layer[layer] += ((x2 - x1) + (y2 - y1)) / dbu
    for name, layer, box in faults[:10]:
        print(f"  {name}: {layer} wire at ({box[0] / dbu:.3f} {box[1] / dbu:.3f}) ({box[2] / dbu:.3f} {box[3] / dbu:.3f})")
    if unrouted:
        print(f"CLOCK LAYER CHECK FAIL {len(unrouted)} clock nets above the leaves have no routing, such as {unrouted[0]}")
        return 1
    if faults:
        summary = ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(by_layer.items()))
        print(f"CLOCK LAYER CHECK FAIL {len(faults)} wires of {len({fault[0] for fault in faults})} clock nets "
              f"outside {', '.join(sorted(allowed))} ({summary})")
        return 1
    print(f"CLOCK LAYER CHECK PASS clock wiring above the leaves is on {', '.join(sorted(allowed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
