import argparse
import functools
import sys
from dataclasses import dataclass
from typing import NamedTuple

# torus
RING_SIZE = (8, 8, 4)
FIELD_LSB = (0, 3, 6)
FIELD_MASK = (7, 7, 3)
NODES = 256

# ports, inputs and outputs alike
PORT_XP = 0
PORT_XN = 1
PORT_YP = 2
PORT_YN = 3
PORT_ZP = 4
PORT_ZN = 5
PORT_LOCAL = 6
PORT_NAMES = ("xp", "xn", "yp", "yn", "zp", "zn", "local")

# flit types on the links
TYPE_BODY = 0b00
TYPE_HEAD = 0b01
TYPE_TAIL = 0b10
TYPE_RESERVED = 0b11

# head flit fields, (lsb, width)
DEST = (0, 8)
INTER = (8, 8)
SRC = (16, 8)
SEQ = (24, 16)
LEN = (40, 3)
PAYLOAD = (43, 85)

MIN_LENGTH = 2
MAX_LENGTH = 9
SLOTS = 7
SEQ_MODULUS = 1 << 16

# packet classes
CONTINUE = "continue"
INJECTION = "injection"
TURN = "turn"
PHASE_CHANGE = "phase change"
EJECTION = "ejection"
SLOTS_NEEDED = {CONTINUE: 1, INJECTION: 2, TURN: 2, PHASE_CHANGE: 2}


# node addresses
def coordinates(node):
    return tuple((node >> lsb) & mask for lsb, mask in zip(FIELD_LSB, FIELD_MASK))


def node_address(x, y, z):
    return (x & 7) | (y & 7) << 3 | (z & 3) << 6


def ring_offset(source, target, dimension):
    size = RING_SIZE[dimension]
    return (coordinates(target)[dimension] - coordinates(source)[dimension]) % size


def hop_count(source, target):
    total = 0
    for dimension, size in enumerate(RING_SIZE):
        offset = ring_offset(source, target, dimension)
        total += min(offset, size - offset)
    return total


def port_dimension(port):
    return None if port == PORT_LOCAL else port >> 1


def opposite_port(port):
    return port ^ 1


@functools.cache
def neighbor(node, port):
    x, y, z = coordinates(node)
    step = 1 if port & 1 == 0 else -1
    dimension = port_dimension(port)
    if dimension == 0:
        x += step
    elif dimension == 1:
        y += step
    else:
        z += step
    return node_address(x % 8, y % 8, z % 4)


# route compute
class Route(NamedTuple):
    out_port: int
    out_vc: int
    change: bool
    packet_class: str

    @property
    def two_slots(self):
        return self.packet_class != CONTINUE

    @property
    def slots_needed(self):
        return SLOTS_NEEDED.get(self.packet_class)


@functools.cache
def output_port(node, target):
    for dimension, size in enumerate(RING_SIZE):
        offset = ring_offset(node, target, dimension)
        if offset != 0:
            positive = offset <= size // 2
            return 2 * dimension + (0 if positive else 1)
    return PORT_LOCAL


def route(node, dest, inter, phase, in_port):
    change = phase == 0 and inter == node
    out_vc = 1 if phase == 1 or change else 0
    target = dest if out_vc else inter
    out_port = output_port(node, target)

    if out_port == PORT_LOCAL:
        packet_class = EJECTION
    elif in_port == PORT_LOCAL:
        packet_class = INJECTION
    elif change:
        packet_class = PHASE_CHANGE
    elif port_dimension(in_port) != port_dimension(out_port):
        packet_class = TURN
    else:
        packet_class = CONTINUE
    return Route(out_port, out_vc, change, packet_class)


def routing_table(node):
    # every header and input, in the order dest, inter, phase, in_port
    for dest in range(NODES):
        for inter in range(NODES):
            for phase in (0, 1):
                for in_port in range(7):
                    result = route(node, dest, inter, phase, in_port)
                    yield dest, inter, phase, in_port, result


def write_routing_table(node, stream):
    # the flag is set for ejection too, since ejection never continues in a ring
    stream.write("# node dest inter phase in_port out_port out_vc two_slots\n")
    for dest, inter, phase, in_port, result in routing_table(node):
        two_slots = int(result.packet_class != CONTINUE)
        stream.write(f"{node:02x} {dest:02x} {inter:02x} {phase} {in_port} "
                     f"{result.out_port} {result.out_vc} {two_slots}\n")


# flit and header format
def field(value, position):
    lsb, width = position
    return (value >> lsb) & ((1 << width) - 1)


def set_field(value, position, data):
    lsb, width = position
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | ((data << lsb) & mask)


def length_from_code(code):
    return (code & 7) + MIN_LENGTH


def code_from_length(length):
    if not MIN_LENGTH <= length <= MAX_LENGTH:
        raise ValueError(f"packet length {length} outside {MIN_LENGTH} to {MAX_LENGTH}")
    return length - MIN_LENGTH


@dataclass
class Header:
    dest: int
    inter: int = 0
    src: int = 0
    seq: int = 0
    length: int = MIN_LENGTH
    payload: int = 0

    def pack(self):
        flit = 0
        flit = set_field(flit, DEST, self.dest)
        flit = set_field(flit, INTER, self.inter)
        flit = set_field(flit, SRC, self.src)
        flit = set_field(flit, SEQ, self.seq)
        flit = set_field(flit, LEN, code_from_length(self.length))
        flit = set_field(flit, PAYLOAD, self.payload)
        return flit

    @classmethod
    def unpack(cls, flit):
        return cls(dest=field(flit, DEST), inter=field(flit, INTER), src=field(flit, SRC),
                   seq=field(flit, SEQ), length=length_from_code(field(flit, LEN)),
                   payload=field(flit, PAYLOAD))


def flit_kind(link_type):
    if link_type == TYPE_HEAD:
        return "head"
    if link_type == TYPE_TAIL:
        return "tail"
    return "body"


def link_types(length):
    return [TYPE_HEAD] + [TYPE_BODY] * (length - 2) + [TYPE_TAIL]


class LinkInput:
    def __init__(self):
        self.open = [False, False]
        self.drop = 0
        self.packets = [[], []]

    def receive(self, link_type, vc, flit):
        kind = flit_kind(link_type)
        if kind == "head":
            self.open[vc] = True
            self.packets[vc].append([flit])
            return True
        if not self.open[vc]:
            self.drop = min(self.drop + 1, 0xFFFF)
            return False
        self.packets[vc][-1].append(flit)
        if kind == "tail":
            self.open[vc] = False
        return True


# header stamping at injection
class Injector:
    def __init__(self, node):
        self.node = node
        self.candidates = {}
        self.seq = {}

    def write_candidates(self, dest, word):
        self.candidates[dest] = [(word >> (8 * index)) & 0xFF for index in range(4)]

    def read_candidates(self, dest):
        return sum(candidate << (8 * index) for index, candidate in enumerate(self.candidates[dest]))

    def write_seq(self, dest, value):
        self.seq[dest] = value & 0xFFFF

    def read_seq(self, dest):
        return self.seq[dest]

    def stamp(self, flit, choice):
        dest = field(flit, DEST)
        flit = set_field(flit, SRC, self.node)
        flit = set_field(flit, INTER, self.candidates[dest][choice & 3])
        flit = set_field(flit, SEQ, self.seq[dest])
        self.seq[dest] = (self.seq[dest] + 1) % SEQ_MODULUS
        return flit


# the router may pick any one of the four candidates
def stamp_is_legal(before, after, node, candidates, seq):
    for position in (DEST, LEN, PAYLOAD):
        if field(before, position) != field(after, position):
            return False
    return (field(after, SRC) == node and field(after, INTER) in candidates
            and field(after, SEQ) == seq)


# slots and ejection room
class SlotCounter:
    def __init__(self):
        self.free = SLOTS

    def can_grant(self, packet_class):
        return self.free >= SLOTS_NEEDED[packet_class]

    def cycle(self, grant, credit):
        # a slot that comes back in the grant cycle is usable from the next cycle
        self.free += int(credit) - int(grant)
        if not 0 <= self.free <= SLOTS:
            raise AssertionError(f"slot count {self.free} outside 0 to {SLOTS}")


# allocator reservations
WAIT_LIMIT = 32
HOLD_LIMIT = 64


def reservation_target(port, vc):
    # the ejection output is reserved as a whole
    return (port, 0 if port == PORT_LOCAL else vc)


class Reservations:
    def __init__(self, inputs=7, wait_limit=WAIT_LIMIT, hold_limit=HOLD_LIMIT):
        self.wait_limit = wait_limit
        self.hold_limit = hold_limit
        self.wait = [0] * inputs
        self.owner = {}
        self.hold_time = {}
        self.cooling = {}
        self.seen = {}

    def barred(self, source, port, vc):
        owner = self.owner.get(reservation_target(port, vc))
        return owner is not None and owner != source

    def cycle(self, requests, busy=(), granted=()):
        # requests maps every input that presents a request to its (port, vc), busy holds the
        # inputs that hold a grant, and granted those whose registered grant is high
        waiting = {source: reservation_target(*request) for source, request in requests.items()
                   if source not in busy}
        time_up = {target for target in self.owner if self.hold_time[target] == self.hold_limit - 1}
        released = {target for target, owner in self.owner.items() if owner in granted}
        expired = time_up - released
        cooled = {target for target, time in self.cooling.items() if time == self.wait_limit - 1}

        # an input claims the target of the request that it presented in the previous cycle
        holders = set(self.owner.values())
        taken = {}
        for source in sorted(self.seen):
            target = self.seen[source]
            free = (target not in self.owner and target not in self.cooling) or target in released
            if (free and target not in taken and source not in busy and source not in holders
                    and self.wait[source] == self.wait_limit):
                taken[target] = source

        # wait counts
        restart = {self.owner[target] for target in time_up}
        restart.update(source for source, target in waiting.items() if target in expired)
        for source in range(len(self.wait)):
            if source in granted or source in restart:
                self.wait[source] = 0
            elif source in waiting and self.wait[source] < self.wait_limit:
                self.wait[source] += 1

        # reservations and cooling
        for target in released | expired:
            del self.owner[target]
            del self.hold_time[target]
        for target in cooled:
            del self.cooling[target]
        for target in self.owner:
            self.hold_time[target] += 1
        for target in self.cooling:
            self.cooling[target] += 1
        for target in expired:
            self.cooling[target] = 0
        for target, source in taken.items():
            self.owner[target] = source
            self.hold_time[target] = 0
        self.seen = waiting


def ejection_allowed(free_flits, length):
    return free_flits >= length


def grant_allowed(route_result, free_slots, ejection_free_flits, length):
    if route_result.out_port == PORT_LOCAL:
        return ejection_allowed(ejection_free_flits, length)
    return free_slots >= route_result.slots_needed


# packet walk
def walk(source, dest, inter):
    hops = []
    node = source
    in_port = PORT_LOCAL
    phase = 0
    for _ in range(2 * (4 + 4 + 2) + 1):
        result = route(node, dest, inter, phase, in_port)
        hops.append((node, in_port, result))
        if result.out_port == PORT_LOCAL:
            return hops
        phase = result.out_vc
        in_port = opposite_port(result.out_port)
        node = neighbor(node, result.out_port)
    raise AssertionError(f"packet {source:02x} via {inter:02x} to {dest:02x} did not arrive")


def main(argv=None):
    parser = argparse.ArgumentParser(description="routing table of one node")
    parser.add_argument("--node", required=True, type=lambda text: int(text, 0))
    parser.add_argument("--output", default="-")
    arguments = parser.parse_args(argv)
    if arguments.output == "-":
        write_routing_table(arguments.node, sys.stdout)
    else:
        with open(arguments.output, "w") as stream:
            write_routing_table(arguments.node, stream)


if __name__ == "__main__":
    main()
