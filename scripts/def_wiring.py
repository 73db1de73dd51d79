"""Nets of a routed DEF and their wiring as shapes, shared by the metal-only ECO scripts."""
import re

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class DefError(Exception):
    pass


class Technology:
    """Default wire widths, layer order and via shapes in database units."""

    def __init__(self, lef_paths, dbu):
        self.dbu = dbu
        self.width = {}
        self.layers = []
        self.vias = {}
        self._via_layers = {}
        for path in lef_paths:
            self._read_lef(path)
        if not self.layers:
            raise DefError("no layers in the LEF files")

    def to_dbu(self, value):
        return round(float(value) * self.dbu)

    def _read_lef(self, path):
        words = TOKEN.findall(re.sub(r"#.*", "", open(path).read()))
        index = 0
        while index < len(words):
            if words[index] == "LAYER" and index + 2 < len(words) and words[index + 2] != ";":
                index = self._read_layer(words, index + 1)
            elif words[index] == "VIA" and index + 2 < len(words) and words[index + 2] != ";":
                index = self._read_via(words, index + 1)
            elif words[index] in ("MACRO", "VIARULE", "SITE", "PROPERTYDEFINITIONS"):
                name = words[index + 1] if words[index] != "PROPERTYDEFINITIONS" else words[index]
                end = index + 2
                while end < len(words) - 1 and not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                index = end + 2
            else:
                index += 1

    def _read_layer(self, words, index):
        name = words[index]
        index += 1
        kind = None
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "TYPE":
                kind = words[index + 1]
            elif words[index] == "WIDTH" and words[index - 1] == ";" and name not in self.width:
                self.width[name] = self.to_dbu(words[index + 1])
            index += 1
        if kind in ("ROUTING", "CUT"):
            self.layers.append(name)
        if kind != "ROUTING":
            self.width.pop(name, None)
        return index + 2

    def _read_via(self, words, index):
        name = words[index]
        index += 1
        shapes = {}
        layer = None
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "LAYER":
                layer = words[index + 1]
                index += 2
            elif words[index] == "RECT":
                if layer is None:
                    raise DefError(f"LEF via {name}: RECT ahead of its LAYER")
                values = [self.to_dbu(value) for value in words[index + 1:index + 5]]
                shapes.setdefault(layer, []).append(box(*values))
                index += 5
            elif words[index] in ("POLYGON", "VIARULE"):
                raise DefError(f"LEF via {name}: {words[index]} is not read")
            else:
                index += 1
        self.vias[name] = shapes
        return index + 2

    def read_def_vias(self, lines):
        text = section_text(lines, "VIAS")
        if text is None:
            return
        for entry in entries(text):
            words = TOKEN.findall(entry)
            name = words[1]
            if "VIARULE" in words:
                self.vias[name] = viarule_shapes(name, words)
                continue
            shapes = {}
            index = 2
            while index < len(words):
                if words[index] == "+" and words[index + 1] == "RECT":
                    layer = words[index + 2]
                    start = index + 6 if words[index + 3] == "+" else index + 3
                    points, index = read_points(words, start, 2)
                    shapes.setdefault(layer, []).append(box(*points[0], *points[1]))
                elif words[index] == "+" and words[index + 1] == "POLYGON":
                    raise DefError(f"DEF via {name}: POLYGON is not read")
                else:
                    index += 1
            self.vias[name] = shapes

    def via_layers(self, name):
        if name not in self._via_layers:
            if name not in self.vias:
                raise DefError(f"via {name} is defined neither in the LEF nor in the DEF")
            self._via_layers[name] = [layer for layer in self.layers if layer in self.vias[name]]
        return self._via_layers[name]

    def via_metals(self, name):
        return [layer for layer in self.via_layers(name) if layer in self.width]

    def via_shapes(self, name, x, y, orientation="N"):
        if orientation != "N":
            raise DefError(f"via {name} at ( {x} {y} ): orientation {orientation} is not read")
        if name not in self.vias:
            raise DefError(f"via {name} is defined neither in the LEF nor in the DEF")
        for layer, rects in self.vias[name].items():
            for rect in rects:
                yield layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def cell_shapes(lef_paths, dbu):
    """Size and pin and obstruction rectangles of each cell, in database units about its origin."""
    cells = {}
    for path in lef_paths:
        words = TOKEN.findall(re.sub(r"#.*", "", open(path).read()))
        index = 0
        while index < len(words):
            if words[index] == "PROPERTYDEFINITIONS":
                index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
                continue
            if words[index] != "MACRO":
                index += 1
                continue
            name = words[index + 1]
            index += 2
            size, origin, shapes, layer = None, (0, 0), [], None
            while not (words[index] == "END" and words[index + 1] == name):
                word = words[index]
                if word == "SIZE":
                    size = (round(float(words[index + 1]) * dbu), round(float(words[index + 3]) * dbu))
                    index += 4
                elif word == "ORIGIN":
                    origin = (round(float(words[index + 1]) * dbu), round(float(words[index + 2]) * dbu))
                    index += 3
                elif word == "LAYER":
                    layer = words[index + 1]
                    index += 2
                elif word == "RECT":
                    if words[index + 1] == "MASK":
                        index += 2
                    values = [round(float(value) * dbu) for value in words[index + 1:index + 5]]
                    shapes.append((layer, box(*values)))
                    index += 5
                elif word == "POLYGON":
                    # left out, so a via over one counts as a change of its mask
                    index = words.index(";", index)
                else:
                    index += 1
            if size is None:
                raise DefError(f"cell {name} has no SIZE")
            cells[name] = (size, origin, shapes)
            index += 2
    return cells


def placed_shapes(cell, x, y, orientation):
    (width, height), (origin_x, origin_y), shapes = cell
    placed = []
    for layer, (x1, y1, x2, y2) in shapes:
        x1, x2, y1, y2 = x1 + origin_x, x2 + origin_x, y1 + origin_y, y2 + origin_y
        if orientation == "N":
            rect = (x + x1, y + y1, x + x2, y + y2)
        elif orientation == "FS":
            rect = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orientation == "FN":
            rect = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orientation == "S":
            rect = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        else:
            raise DefError(f"orientation {orientation} is not read")
        placed.append((layer, rect))
    return placed


def read_points(words, index, count):
    """Points in parentheses from a word, and the index after them."""
    points = []
    for _ in range(count):
        if words[index] != "(" or words[index + 3] != ")":
            raise DefError(f"can't parse a point near '{' '.join(words[index:index + 6])}'")
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return points, index


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def viarule_shapes(name, words):
    def values(keyword, count):
        if keyword not in words:
            return None
        index = words.index(keyword)
        return words[index + 1:index + 1 + count]

    if "PATTERN" in words:
        raise DefError(f"DEF via {name}: PATTERN is not read")
    cut_width, cut_height = (int(value) for value in values("CUTSIZE", 2))
    bottom, cut, top = values("LAYERS", 3)
    space_x, space_y = (int(value) for value in values("CUTSPACING", 2))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values("ENCLOSURE", 4))
    rows, columns = (int(value) for value in (values("ROWCOL", 2) or (1, 1)))
    origin_x, origin_y = (int(value) for value in (values("ORIGIN", 2) or (0, 0)))
    offsets = [int(value) for value in (values("OFFSET", 4) or (0, 0, 0, 0))]
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    left, low = origin_x - array_width // 2, origin_y - array_height // 2
    shapes = {cut: []}
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_width + space_x)
            y = low + row * (cut_height + space_y)
            shapes[cut].append((x, y, x + cut_width, y + cut_height))
    array = (left, low, left + array_width, low + array_height)
    shapes[bottom] = [(array[0] - bottom_x + offsets[0], array[1] - bottom_y + offsets[1],
                       array[2] + bottom_x + offsets[0], array[3] + bottom_y + offsets[1])]
    shapes[top] = [(array[0] - top_x + offsets[2], array[1] - top_y + offsets[3],
                    array[2] + top_x + offsets[2], array[3] + top_y + offsets[3])]
    return shapes


def section_span(lines, name):
    """First line after the section's header and the line of its END, or None."""
    start = None
    header = re.compile(r"%s\s+\d+\s*;" % name)
    end = "END " + name
    for index, line in enumerate(lines):
        if start is None:
            if line.startswith(name) and header.match(line):
                start = index + 1
        elif line.startswith(end):
            return start, index
    if start is not None:
        raise DefError(f"section {name} has no END")
    return None


def section_text(lines, name):
    span = section_span(lines, name)
    return None if span is None else "".join(lines[span[0]:span[1]])


def entries(text):
    for entry in text.split(";"):
        entry = entry.strip()
        if entry:
            if not entry.startswith("-"):
                raise DefError(f"can't parse '{entry[:80]}'")
            yield entry


def net_blocks(lines, span):
    """Name, first line and line after the last of each net in a NETS or SPECIALNETS span."""
    blocks = []
    index, end = span
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        words = line.split()
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"line {index + 1}: can't parse the start of a net: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"line {first + 1}: net {words[1]} has no closing ';'")
        blocks.append((words[1], first, index + 1))
        index += 1
    return blocks


def dbu_of(lines):
    for line in lines[:200]:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            return int(found.group(1))
    raise DefError("DEF has no UNITS DISTANCE MICRONS")


def nondefault_rules(lines, keyword):
    """Width or spacing of each non-default rule by layer."""
    rules = {}
    text = section_text(lines, "NONDEFAULTRULES")
    if text is None:
        return rules
    for entry in entries(text):
        words = TOKEN.findall(entry)
        rule = rules.setdefault(words[1], {})
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                end = index + 2
                while end < len(words) and words[end] != "+":
                    if words[end] == keyword:
                        rule[words[index + 1]] = int(words[end + 1])
                    end += 1
    return rules


def nondefault_widths(lines):
    return nondefault_rules(lines, "WIDTH")


class Net:
    """A net's connections, its other attributes and its wiring."""

    def __init__(self, text, special=False):
        self.words = TOKEN.findall(text)
        if self.words[-1] == ";":
            self.words.pop()
        if not self.words or self.words[0] != "-":
            raise DefError(f"can't parse the net '{text[:80]}'")
        self.name = self.words[1]
        self.special = special
        self.connections = []
        index = 2
        while index < len(self.words) and self.words[index] == "(":
            end = self.words.index(")", index)
            self.connections.append(tuple(self.words[index + 1:end]))
            index = end + 1
        self.attributes = []
        self.wiring = []
        self.rects = []
        while index < len(self.words):
            if self.words[index] != "+":
                raise DefError(f"net {self.name}: can't parse '{' '.join(self.words[index:index + 6])}'")
            keyword = self.words[index + 1]
            end = index + 2
            while end < len(self.words) and self.words[end] != "+":
                end += 1
            if special and keyword in ("SHAPE", "MASK", "STYLE"):
                # a shape type or mask inside special wiring belongs to the statement before it
                if not self.wiring:
                    raise DefError(f"net {self.name}: + {keyword} outside wiring")
                self.wiring[-1].extend(self.words[index:end])
            elif keyword in (SPECIAL_WIRE_KEYWORDS if special else WIRE_KEYWORDS):
                self.wiring.append(self.words[index + 1:end])
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                self.rects.append(self.words[index + 1:end])
            else:
                self.attributes.append(self.words[index + 1:end])
            index = end

    def attribute(self, keyword):
        for words in self.attributes:
            if words[0] == keyword:
                return words[1] if len(words) > 1 else ""
        return None


def regular_wiring(net, technology, rules):
    """Segments (layer, width, start, end), patches (layer, box) and vias of a regular net.

    Each end of a segment carries its extension, which is half the width unless the point gives its own.
    """
    rule = rules.get(net.attribute("NONDEFAULTRULE"), {}) if net.attribute("NONDEFAULTRULE") else {}
    segments, patches, vias = [], [], []
    for statement in net.wiring:
        words = statement[1:]
        index = 0
        while index < len(words):
            layer = words[index]
            index += 1
            layer_rule = rule
            if index < len(words) and words[index] == "TAPER":
                layer_rule = {}
                index += 1
            elif index < len(words) and words[index] == "TAPERRULE":
                layer_rule = rules.get(words[index + 1], {})
                index += 2
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if layer not in technology.width:
                    raise DefError(f"net {net.name}: no routing layer {layer}")
                width = layer_rule.get(layer, technology.width[layer])
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3):
                        raise DefError(f"net {net.name}: can't parse point ( {' '.join(values)} )")
                    if "*" in values[:2] and last is None:
                        raise DefError(f"net {net.name}: '*' without a point before it")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if width % 2:
                        raise DefError(f"net {net.name}: odd wire width {width} on {layer}")
                    point = (x, y, int(values[2]) if len(values) == 3 else width // 2)
                    if last is not None:
                        if last[0] != x and last[1] != y:
                            raise DefError(f"net {net.name}: diagonal segment ( {last[0]} {last[1]} ) ( {x} {y} )")
                        segments.append((layer, width, last, point))
                    last = point
                    index = end + 1
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        raise DefError(f"net {net.name}: can't parse RECT")
                    x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                    patches.append((layer, box(last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                    index += 7
                elif word == "VIRTUAL":
                    if words[index + 1] != "(" or words[index + 4] != ")" or last is None:
                        raise DefError(f"net {net.name}: can't parse VIRTUAL")
                    x = last[0] if words[index + 2] == "*" else int(words[index + 2])
                    y = last[1] if words[index + 3] == "*" else int(words[index + 3])
                    last = (x, y, width // 2)
                    index += 5
                elif word in ("MASK", "STYLE"):
                    raise DefError(f"net {net.name}: {word} in regular wiring is not read")
                elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
                    if last is None:
                        raise DefError(f"net {net.name}: via {word} without a point")
                    orientation = "N"
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orientation = words[index + 1]
                        index += 1
                    vias.append((word, last[0], last[1], orientation))
                    metals = technology.via_metals(word)
                    if layer not in metals or len(metals) != 2:
                        raise DefError(f"net {net.name}: via {word} does not join {layer}")
                    layer = metals[1] if metals[0] == layer else metals[0]
                    width = layer_rule.get(layer, technology.width[layer])
                    last = (last[0], last[1], width // 2)
                    index += 1
                else:
                    raise DefError(f"net {net.name}: can't parse routing word '{word}'")
            if index < len(words) and words[index] == "NEW":
                index += 1
    return segments, patches, vias


def regular_shapes(net, technology, rules):
    """Wire rectangles with patches, and vias, of a regular net as the DEF reader builds them."""
    segments, patches, vias = regular_wiring(net, technology, rules)
    wires = [(layer, segment_box(start, end, width)) for layer, width, start, end in segments]
    return wires + patches, vias


def segment_box(start, end, width):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if y1 > y2:
        (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
    return (x1 - half, y1 - e1, x1 + half, y2 + e2)


def special_shapes(net, technology):
    """Wire rectangles and vias of a special net; special wiring has no extension unless a point gives one."""
    wires, vias = [], []
    for statement in net.wiring:
        words = statement[1:]
        if statement[0] == "SHIELD":
            words = words[1:]
        index = 0
        while index < len(words):
            layer, width = words[index], int(words[index + 1])
            index += 2
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "+":
                    index += 3
                elif word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3):
                        raise DefError(f"special net {net.name}: can't parse point ( {' '.join(values)} )")
                    if "*" in values[:2] and last is None:
                        raise DefError(f"special net {net.name}: '*' without a point before it")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    point = (x, y, int(values[2]) if len(values) == 3 else 0)
                    if last is not None:
                        if last[0] != x and last[1] != y:
                            raise DefError(f"special net {net.name}: diagonal segment ( {last[0]} {last[1]} ) ( {x} {y} )")
                        if width % 2:
                            raise DefError(f"special net {net.name}: odd wire width {width} on {layer}")
                        wires.append((layer, segment_box(last, point, width)))
                    last = point
                    index = end + 1
                elif word == "DO":
                    raise DefError(f"special net {net.name}: via arrays (DO) are not read")
                elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
                    if last is None:
                        raise DefError(f"special net {net.name}: via {word} without a point")
                    orientation = "N"
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orientation = words[index + 1]
                        index += 1
                    vias.append((word, last[0], last[1], orientation))
                    index += 1
                else:
                    raise DefError(f"special net {net.name}: can't parse routing word '{word}'")
            if index < len(words) and words[index] == "NEW":
                index += 1
    for statement in net.rects:
        if statement[0] != "RECT":
            raise DefError(f"special net {net.name}: + {statement[0]} is not read")
        words = statement[2:]
        if words[0] == "+":
            words = words[2:]
        points, _ = read_points(words, 0, 2)
        wires.append((statement[1], box(*points[0], *points[1])))
    return wires, vias


def all_shapes(wires, vias, technology):
    """Every rectangle of a net's wiring by layer, via cuts and enclosures included."""
    shapes = list(wires)
    for name, x, y, orientation in vias:
        shapes.extend(technology.via_shapes(name, x, y, orientation))
    return shapes


def load(path):
    with open(path) as handle:
        return handle.readlines()
