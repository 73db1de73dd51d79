#!/usr/bin/env python3
"""Turn the difference between the release's synthesized netlist and its patched copy into edits of the routed database.

The patched netlist keeps the release's cell names, so the patch is read off cell by cell. Each signal is named by
its source, a cell's output pin or an input port, and the source is looked up in the routed netlist, whose repair
added buffers, resized cells and swapped inputs.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SCAN_TWINS = {"SDFH": "DFFHQN"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = ("rd_out",)
TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(){},.;:\[\]]|\S")


class PatchError(Exception):
    pass


def base_function(master):
    """Cell family without drive strength and threshold flavor, such as NAND2 for NAND2xp5_ASAP7_75t_SL."""
    family = re.sub(r"x(\d|p\d)\w*_ASAP7_75t_\w+$", "", master)
    # the scan swap made every plain flop its scan twin
    return SCAN_TWINS.get(family, family)


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_register(master):
    return re.match(r"(DFF|SDF|ICG|DHL|DLL|ASYNC)", master) is not None


def is_output(master, pin):
    if pin in OUTPUT_PINS:
        return True
    return pin.split("[")[0] in MACRO_OUTPUTS


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.read(Path(path).read_text())
        self.index()

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = [token for token in TOKEN.findall(text) if token != "endmodule"]
        position = 0
        while position < len(tokens):
            word = tokens[position]
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("module", "wire", "supply0", "supply1"):
                continue
            if word in ("input", "output", "inout"):
                width = 1
                rest = statement[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                    for name in rest:
                        if name != ",":
                            self.ports[name] = (word, msb, lsb)
                else:
                    for name in rest:
                        if name != ",":
                            self.ports[name] = (word, None, None)
                continue
            if word == "assign":
                raise PatchError(f"{self.path}: assign statements are not expected in a mapped netlist")
            self.read_cell(statement)

    def read_cell(self, statement):
        master = statement[0]
        name = unescape(statement[1])
        if statement[2] != "(":
            raise PatchError(f"{self.path}: can't parse the cell {name}")
        pins = {}
        position = 3
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            assert statement[position + 2] == "("
            depth = 0
            bits = []
            position += 3
            while True:
                token = statement[position]
                position += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    bits.append(unescape(token))
            if position < len(statement) and statement[position] == ",":
                position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (direction, msb, lsb) in self.ports.items():
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def signature(self, net, through=None):
        """Source of a net behind buffers and inverters, and the number of inversions on the way, modulo 2."""
        parity = 0
        source = self.driver.get(net)
        for _ in range(512):
            if source is None or source[0] == "port":
                return source, parity
            master, pins = self.cells[source[0]]
            if through and not through(source[0]):
                return source, parity
            if is_buffer(master):
                pass
            elif is_inverter(master):
                parity ^= 1
            else:
                return source, parity
            source = self.driver.get(pins["A"])
        raise PatchError(f"{self.path}: buffer loop at {net}")


def stem(name):
    return re.sub(r"\$_\w+_$", "", name)


def compute(release, patched, layout, prefix):
    """Edits of the routed netlist: new cells, renamed registers, pins to connect and cells to remove."""
    # registers that synthesis named anew keep their cell, under the new name
    # a cell that the update gave another function counts as a new cell and the release's as gone
    other = {name for name in patched.cells if name in release.cells
             and base_function(patched.cells[name][0]) != base_function(release.cells[name][0])}
    gone = [name for name in release.cells if name not in patched.cells or name in other]
    came = [name for name in patched.cells if name not in release.cells or name in other]
    by_stem = {stem(name): name for name in gone if is_register(release.cells[name][0])}
    renamed = {}
    for name in came:
        if is_register(patched.cells[name][0]) and stem(name) in by_stem:
            renamed[name] = by_stem.pop(stem(name))
    release_name = {name: renamed.get(name, name) for name in patched.cells}

    new_names = {}
    new_cells = []
    for name in came:
        if name in renamed:
            continue
        # registers keep the synthesized name, by which equivalence pairs them
        new_name = name if is_register(patched.cells[name][0]) else f"{prefix}{len(new_cells)}"
        if new_name in layout.cells:
            raise PatchError(f"new cell name {new_name} is taken in the routed netlist")
        new_names[name] = new_name
        new_cells.append((new_name, patched.cells[name][0], name))
    removed = sorted(name for name in gone if name not in renamed.values())

    # release inputs by the source behind them, so that a source that repair restructured is found by its loads
    release_signature = {}

    def release_sig(net):
        if net not in release_signature:
            release_signature[net] = release.signature(net)
        return release_signature[net]

    loads_by_root = {}
    for name, (master, pins) in release.cells.items():
        if is_buffer(master) or is_inverter(master):
            continue
        for pin, net in pins.items():
            if not is_output(master, pin):
                root, parity = release_sig(net)
                if root:
                    loads_by_root.setdefault(root, []).append((name, pin, parity))

    def tagged(source):
        return source if source is None or source[0] == "port" else ("pin", *source)

    def layout_sig(net):
        source, parity = layout.signature(net)
        return tagged(source), parity

    mapped_roots = {}
    copied = []

    def map_root(root):
        """A release source as (source, parity) in the routed netlist."""
        if root[0] == "port":
            return root, 0
        cell, pin = root
        if root in mapped_roots:
            return mapped_roots[root]
        result = None
        master = release.cells[cell][0]
        if cell in layout.cells and base_function(layout.cells[cell][0]) == base_function(master):
            result = (("pin", cell, pin), 0)
        else:
            votes = Counter()
            for load, load_pin, parity in loads_by_root.get(root, []):
                if load not in layout.cells or base_function(layout.cells[load][0]) != base_function(release.cells[load][0]):
                    continue
                net = layout.cells[load][1].get(load_pin)
                if not net:
                    continue
                found, found_parity = layout_sig(net)
                if found:
                    assert found[0] in ("pin", "port")
                    votes[(found, found_parity ^ parity)] += 1
            if votes:
                best, count = votes.most_common(1)[0]
                if count * 2 > sum(votes.values()):
                    result = best
        if result is None:
            # repair restructured the cell and left no net that carries its output, so the cell is copied in
            if is_register(master):
                raise PatchError(f"the register {cell} is not in the routed netlist")
            copy = f"{prefix}{len(new_cells)}"
            new_cells.append((copy, master, cell))
            for output in release.cells[cell][1]:
                if is_output(master, output):
                    mapped_roots[(cell, output)] = (("pin", copy, output), 0)
            for input_pin, net in release.cells[cell][1].items():
                if not is_output(master, input_pin):
                    copied.append((copy, input_pin, release_signal(net)))
            result = mapped_roots[root]
        mapped_roots[root] = result
        return result

    def release_signal(net):
        root, parity = release_sig(net)
        if root is None:
            raise PatchError(f"net {net} of the release netlist has no driver")
        layout_root, offset = map_root(root)
        return layout_root, parity ^ offset

    # release cells whose inputs change but which repair restructured away are copied in with their new inputs
    rebuilt = {}

    def patched_signal(net):
        # new buffers and inverters stay cells of their own, so only the release's are looked through
        root, parity = patched.signature(net, through=lambda name: name in release_name and name not in new_names
                                         and release_name[name] not in rebuilt)
        if root is None:
            raise PatchError(f"net {net} of the patched netlist has no driver")
        if root[0] == "port":
            return root, parity
        cell, pin = root
        if cell in new_names:
            return ("pin", new_names[cell], pin), parity
        if release_name[cell] in rebuilt:
            return ("pin", rebuilt[release_name[cell]], pin), parity
        layout_root, offset = map_root((release_name[cell], pin))
        return layout_root, parity ^ offset

    def changed_pins(name):
        master, pins = patched.cells[name]
        release_pins = release.cells[release_name[name]][1]
        changes = []
        for pin, net in pins.items():
            if not is_output(master, pin):
                after = patched_signal(net)
                if release_signal(release_pins[pin]) != after:
                    changes.append((pin, after))
        return changes

    def layout_pins_of(old_name):
        """Pins of the routed cell that carry the release cell's inputs, or None where the two differ."""
        if old_name not in layout.cells:
            return None
        release_master, release_pins = release.cells[old_name]
        layout_master, layout_pins = layout.cells[old_name]
        if base_function(layout_master) != base_function(release_master):
            return None
        # repair may have swapped like inputs, or used a buffer or an inverter elsewhere
        found = {}
        for pin, net in release_pins.items():
            if is_output(release_master, pin):
                continue
            wanted = release_signal(net)
            if layout_pins.get(pin) and layout_sig(layout_pins[pin]) == wanted:
                found[pin] = pin
                continue
            matches = [other for other, other_net in layout_pins.items() if not is_output(layout_master, other)
                       and other_net and other not in found.values() and layout_sig(other_net) == wanted]
            if not matches:
                return None
            found[pin] = matches[0]
        return found

    staying = [name for name in patched.cells if name not in new_names]
    while True:
        grown = False
        for name in staying:
            old_name = release_name[name]
            if old_name in rebuilt or not changed_pins(name):
                continue
            if layout_pins_of(old_name) is not None:
                continue
            master = patched.cells[name][0]
            if is_register(master):
                raise PatchError(f"the register {old_name} changes its inputs and is not in the routed netlist")
            copy = f"{prefix}{len(new_cells)}"
            new_cells.append((copy, master, name))
            rebuilt[old_name] = copy
            grown = True
        if not grown:
            break

    connections = []
    swapped = 0
    for name, (master, pins) in patched.cells.items():
        if name in new_names or release_name[name] in rebuilt:
            cell = new_names.get(name) or rebuilt[release_name[name]]
            for pin, net in pins.items():
                if not is_output(master, pin):
                    connections.append((cell, pin, patched_signal(net)))
            continue
        changes = changed_pins(name)
        if not changes:
            continue
        old_name = release_name[name]
        pin_map = layout_pins_of(old_name)
        for pin, after in changes:
            swapped += pin_map[pin] != pin
            connections.append((old_name, pin_map[pin], after))

    for name, (direction, msb, lsb) in patched.ports.items():
        if direction != "output":
            continue
        bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            if release_signal(bit) != patched_signal(bit):
                raise PatchError(f"output port {bit} changes its source, which the layout edit does not handle")

    connections += copied

    # the database's registers take their new names first, so the edits use them
    new_name_of = {old: new for new, old in renamed.items()}

    def after_rename(signal):
        (kind, *where), parity = signal
        if kind == "pin":
            where = [new_name_of.get(where[0], where[0]), where[1]]
        return (kind, *where), parity

    connections = [(new_name_of.get(cell, cell), pin, after_rename(signal)) for cell, pin, signal in connections]
    renames = sorted((old, new) for new, old in renamed.items())
    return new_cells, renames, connections, removed, swapped


def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, new_cells, renames, connections, removed):
    lines = ["set patch_cells {"]
    lines += [f"    {tcl_word(name)} {master}" for name, master, _ in new_cells]
    lines.append("}")
    lines.append("set patch_renamed {")
    lines += [f"    {tcl_word(old)} {tcl_word(new)}" for old, new in renames]
    lines.append("}")
    lines.append("set patch_connections {")
    for cell, pin, ((kind, *where), parity) in connections:
        words = " ".join(tcl_word(word) for word in [kind, *where])
        lines.append(f"    {{{tcl_word(cell)} {tcl_word(pin)} {{{words}}} {parity}}}")
    lines.append("}")
    lines.append("set patch_removed {")
    lines += [f"    {tcl_word(name)}" for name in removed]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the same netlist with the patched copy's signals")
    parser.add_argument("--layout", required=True, help="netlist of the release's routed database")
    parser.add_argument("--prefix", default="eco_restart_")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        release = Netlist(args.release)
        patched = Netlist(args.patched)
        layout = Netlist(args.layout)
        new_cells, renames, connections, removed, swapped = compute(release, patched, layout, args.prefix)
    except PatchError as error:
        sys.exit(f"eco_patch: {error}")

    write_edits(args.out, new_cells, renames, connections, removed)
    kinds = Counter(base_function(master) for _, master, _ in new_cells)
    registers = sum(1 for _, master, _ in new_cells if is_register(master))
    moved = sum(1 for cell, _, _ in connections if cell in layout.cells)
    text = [
        f"new cells {len(new_cells)}, registers among them {registers}",
        f"cells of the release netlist removed {len(removed)}, registers renamed {len(renames)}",
        f"pins of release cells connected anew {moved}, {swapped} of them on swapped inputs",
        "new cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
    ]
    Path(args.summary).write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
