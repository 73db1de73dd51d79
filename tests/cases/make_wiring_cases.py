#!/usr/bin/env python3
"""Plant one fault at a time in a copy of an ECO's final DEF, for the wiring check.

Each case is a function of the DEF's lines, the changed nets and the technology LEF that returns
the new lines and the text that the check must print on it.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import def_wiring as wiring  # noqa: E402


class CaseError(Exception):
    pass


def held_blocks(lines, changed, use):
    span = wiring.section_span(lines, "NETS")
    for name, first, last in wiring.net_blocks(lines, span):
        if name in changed:
            continue
        header = ""
        for line in lines[first:last]:
            if line.lstrip().startswith("+ ROUTED"):
                break
            header += line
        if f"+ USE {use}" in header:
            yield name, first, last


def held_line(lines, changed, use, pattern):
    """The first line of a held net of this use that matches, with the match and the net's name."""
    for name, first, last in held_blocks(lines, changed, use):
        for index in range(first, last - 1):
            found = re.fullmatch(pattern, lines[index].rstrip("\n"))
            if found:
                return index, found, name
    raise CaseError(f"no held {use.lower()} net has a line like {pattern}")


def replace_group(line, found, group, text):
    start, end = found.span(group)
    return line[:start] + text + line[end:]


def moved_wire(lines, changed, lef):
    # one M3 segment of a signal net moved by one track
    index, found, name = held_line(lines, changed, "SIGNAL", r"      NEW M3 \( (\d+) \d+ \) \( \* \d+ \)")
    lines[index] = replace_group(lines[index], found, 1, str(int(found.group(1)) + 36))
    return lines, f"net {name} wiring differs on M3"


def moved_clock_wire(lines, changed, lef):
    # one M6 segment of the clock tree moved by one track
    index, found, name = held_line(lines, changed, "CLOCK", r"      NEW M6 \( \d+ (\d+) \) \( \d+ \* \)")
    lines[index] = replace_group(lines[index], found, 1, str(int(found.group(1)) + 64))
    return lines, f"net {name} wiring differs on M6"


def extra_via(lines, changed, lef):
    # a VIA23 added at the end of an M2 segment of a clock net, where it had none
    for name, first, last in held_blocks(lines, changed, "CLOCK"):
        block = "".join(lines[first:last])
        for index in range(first, last - 1):
            found = re.fullmatch(r"      NEW M2 \( \d+ (\d+) \) \( (\d+) \* \)", lines[index].rstrip("\n"))
            if found and f"( {found.group(2)} {found.group(1)} ) VIA23" not in block:
                via = f"VIA23 ( {found.group(2)} {found.group(1)} )"
                lines.insert(index + 1, f"      NEW M2 ( {found.group(2)} {found.group(1)} ) VIA23\n")
                return lines, f"net {name} vias differ: base only ; ECO only {via}"
    raise CaseError("no clock net has an M2 segment without a via at its end")


def moved_stripe(lines, changed, lef):
    # one M5 stripe of the grid moved by one track
    span = wiring.section_span(lines, "SPECIALNETS")
    for name, first, last in wiring.net_blocks(lines, span):
        for index in range(first, last - 1):
            found = re.fullmatch(r"      NEW M5 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \d+ \d+ \)", lines[index].rstrip("\n"))
            if found:
                value = str(int(found.group(1)) + 48)
                lines[index] = replace_group(lines[index], found, 1, value).replace(f"( {found.group(1)} ", f"( {value} ")
                return lines, f"special net {name} wiring differs on M5"
    raise CaseError("no M5 stripe in the special nets")


def unrouted_changed_net(lines, changed, lef):
    span = wiring.section_span(lines, "NETS")
    for name, first, last in wiring.net_blocks(lines, span):
        if name not in changed:
            continue
        kept = []
        for line in lines[first:last]:
            if line.lstrip().startswith(("+ ROUTED", "NEW ")):
                break
            kept.append(line)
        kept[-1] = kept[-1].rstrip("\n").rstrip(" ;") + " ;\n"
        return lines[:first] + kept + lines[last:], f"changed net {name} has no wiring in the ECO"
    raise CaseError("no changed net in the DEF")


def wire_beside_rule_net(lines, changed, lef):
    # a segment of a changed net laid beside a net with a non-default rule, at half the rule's spacing
    span = wiring.section_span(lines, "NETS")
    blocks = wiring.net_blocks(lines, span)
    technology = wiring.Technology([lef], wiring.dbu_of(lines))
    spacings = wiring.nondefault_rules(lines, "SPACING")
    widths = wiring.nondefault_widths(lines)
    for name, first, last in blocks:
        net = wiring.Net("".join(lines[first:last]))
        rule = net.attribute("NONDEFAULTRULE")
        if name in changed or not rule:
            continue
        for layer, width, start, end in wiring.regular_wiring(net, technology, widths)[0]:
            spacing = spacings.get(rule, {}).get(layer)
            if not spacing or abs(end[0] - start[0]) + abs(end[1] - start[1]) < 4 * spacing:
                continue
            offset = width + spacing // 2
            if start[0] == end[0]:
                points = f"( {start[0] + offset} {min(start[1], end[1])} ) ( * {max(start[1], end[1])} )"
            else:
                points = f"( {min(start[0], end[0])} {start[1] + offset} ) ( {max(start[0], end[0])} * )"
            target = next(block for block in blocks if block[0] in changed)
            for index in range(target[1], target[2]):
                if lines[index].lstrip().startswith("+ ROUTED"):
                    lines.insert(index + 1, f"      NEW {layer} {points}\n")
                    return lines, f"changed wiring lies within {spacing} of net {name} on {layer}, against its rule {rule}"
    raise CaseError("no long segment of a net with a non-default rule")


def component_line(lines, pattern):
    span = wiring.section_span(lines, "COMPONENTS")
    for index in range(span[0], span[1]):
        found = re.search(pattern, lines[index])
        if found:
            return index, found
    raise CaseError(f"no component like {pattern}")


def moved_cell(lines, changed, lef):
    index, found = component_line(lines, r"- (\S+) (INV\S+) \+ PLACED \( (\d+) (\d+) \)")
    start, end = found.span(3)
    lines[index] = lines[index][:start] + str(int(found.group(3)) + 54) + lines[index][end:]
    return lines, f"cell {found.group(1)} moved from PLACED {found.group(3)} {found.group(4)}"


def resized_cell(lines, changed, lef):
    index, found = component_line(lines, r"- (\S+) (INVx2_ASAP7_75t_R) ")
    start, end = found.span(2)
    lines[index] = lines[index][:start] + "INVx3_ASAP7_75t_R" + lines[index][end:]
    return lines, f"cell {found.group(1)} changed master from INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R"


def unlisted_connection(lines, changed, lef):
    # a load moved between two held nets, wiring untouched
    blocks = list(held_blocks(lines, changed, "SIGNAL"))
    for name, first, last in blocks:
        found = re.search(r" (\( \S+ A \))", lines[first])
        if found and lines[first].count("( ") > 2:
            lines[first] = lines[first].replace(" " + found.group(1), "", 1)
            other, other_first, _ = next(block for block in blocks if block[0] != name)
            head = f"- {other}"
            position = lines[other_first].index(head) + len(head)
            lines[other_first] = lines[other_first][:position] + " " + found.group(1) + lines[other_first][position:]
            return lines, f"net {name} changed its connections but is not listed as changed"
    raise CaseError("no held net with a load on pin A")


def unparsed_point(lines, changed, lef):
    index, found, name = held_line(lines, changed, "SIGNAL", r"(      NEW M4 \( \d+ \d+) \) \( \d+ \* \)")
    lines[index] = replace_group(lines[index], found, 1, found.group(1) + " 7 7")
    return lines, f"net {name}: can't parse point"


CASES = [
    ("moved_wire", moved_wire),
    ("moved_clock_wire", moved_clock_wire),
    ("extra_via", extra_via),
    ("moved_stripe", moved_stripe),
    ("unrouted_changed_net", unrouted_changed_net),
    ("moved_cell", moved_cell),
    ("resized_cell", resized_cell),
    ("unlisted_connection", unlisted_connection),
    ("unparsed_point", unparsed_point),
    ("wire_beside_rule_net", wire_beside_rule_net),
]


def changed_nets(path):
    names = set()
    for line in open(path):
        name = line.split("#")[0].strip()
        if name:
            names.add(name)
    return names


def write_case(name, eco_lines, changed, lef, out):
    mutate = dict(CASES)[name]
    lines, expected = mutate(list(eco_lines), changed, lef)
    path = Path(out) / f"{name}.def"
    path.write_text("".join(lines))
    return path, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--case", action="append", help="only these cases")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    lines = wiring.load(args.eco)
    changed = changed_nets(args.nets)
    for name, _ in CASES:
        if args.case and name not in args.case:
            continue
        path, expected = write_case(name, lines, changed, args.lef, args.out)
        print(f"{path}: {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
