import io
import random

import pytest

import abacus_model as model
from abacus_model import (CONTINUE, EJECTION, INJECTION, PHASE_CHANGE, TURN, PORT_LOCAL, PORT_XN,
                          PORT_XP, PORT_YN, PORT_YP, PORT_ZN, PORT_ZP, node_address, route)


def expected_ports(source, target):
    ports = []
    for dimension, size in enumerate(model.RING_SIZE):
        offset = model.ring_offset(source, target, dimension)
        if offset == 0:
            continue
        if offset <= size // 2:
            ports += [2 * dimension] * offset
        else:
            ports += [2 * dimension + 1] * (size - offset)
    return ports


def expected_classes(ports, first_class):
    classes = []
    for index, port in enumerate(ports):
        if index == 0:
            classes.append(first_class)
        elif port >> 1 != ports[index - 1] >> 1:
            classes.append(TURN)
        else:
            classes.append(CONTINUE)
    return classes


# ring direction and ties
@pytest.mark.parametrize("offset,port", [(1, PORT_XP), (2, PORT_XP), (3, PORT_XP), (4, PORT_XP),
                                         (5, PORT_XN), (6, PORT_XN), (7, PORT_XN)])
def test_x_direction(offset, port):
    for x in range(8):
        node = node_address(x, 3, 1)
        target = node_address((x + offset) % 8, 3, 1)
        assert route(node, target, target, 1, PORT_XN).out_port == port


@pytest.mark.parametrize("offset,port", [(1, PORT_YP), (4, PORT_YP), (5, PORT_YN), (7, PORT_YN)])
def test_y_direction(offset, port):
    for y in range(8):
        node = node_address(6, y, 2)
        target = node_address(6, (y + offset) % 8, 2)
        assert route(node, target, target, 1, PORT_YN).out_port == port


@pytest.mark.parametrize("offset,port", [(1, PORT_ZP), (2, PORT_ZP), (3, PORT_ZN)])
def test_z_direction(offset, port):
    for z in range(4):
        node = node_address(2, 5, z)
        target = node_address(2, 5, (z + offset) % 4)
        assert route(node, target, target, 1, PORT_ZN).out_port == port


def test_ties_every_dimension():
    node = node_address(0, 0, 0)
    assert route(node, node_address(4, 4, 2), 0, 1, PORT_XN).out_port == PORT_XP
    assert route(node, node_address(0, 4, 2), 0, 1, PORT_XN).out_port == PORT_YP
    assert route(node, node_address(0, 0, 2), 0, 1, PORT_XN).out_port == PORT_ZP
    assert model.hop_count(node, node_address(4, 4, 2)) == 10


def test_ring_wraps():
    assert route(node_address(7, 0, 0), node_address(0, 0, 0), 0, 1, PORT_XN).out_port == PORT_XP
    assert route(node_address(0, 0, 0), node_address(7, 0, 0), 0, 1, PORT_XP).out_port == PORT_XN
    assert route(node_address(0, 7, 0), node_address(0, 0, 0), 0, 1, PORT_YN).out_port == PORT_YP
    assert route(node_address(0, 0, 3), node_address(0, 0, 0), 0, 1, PORT_ZN).out_port == PORT_ZP
    assert route(node_address(0, 0, 0), node_address(0, 0, 3), 0, 1, PORT_ZP).out_port == PORT_ZN
    assert model.neighbor(node_address(7, 7, 3), PORT_XP) == node_address(0, 7, 3)
    assert model.neighbor(node_address(0, 0, 0), PORT_ZN) == node_address(0, 0, 3)


def test_dimension_order():
    node = node_address(1, 1, 1)
    assert route(node, node_address(2, 0, 0), 0, 1, PORT_ZN).out_port == PORT_XP
    assert route(node, node_address(1, 0, 0), 0, 1, PORT_XN).out_port == PORT_YN
    assert route(node, node_address(1, 1, 0), 0, 1, PORT_XN).out_port == PORT_ZN


# phase change
def test_phase_zero_targets_intermediate():
    node = node_address(0, 0, 0)
    result = route(node, node_address(0, 2, 0), node_address(3, 0, 0), 0, PORT_LOCAL)
    assert result == model.Route(PORT_XP, 0, False, INJECTION)


def test_intermediate_equal_to_source():
    node = node_address(2, 2, 2)
    result = route(node, node_address(2, 5, 2), node, 0, PORT_LOCAL)
    assert result == model.Route(PORT_YP, 1, True, INJECTION)
    assert result.slots_needed == 2


def test_intermediate_on_the_way():
    node = node_address(3, 0, 0)
    result = route(node, node_address(5, 0, 0), node, 0, PORT_XN)
    assert result == model.Route(PORT_XP, 1, True, PHASE_CHANGE)
    assert result.slots_needed == 2


def test_phase_change_reverses_ring():
    node = node_address(3, 0, 0)
    result = route(node, node_address(1, 0, 0), node, 0, PORT_XN)
    assert result == model.Route(PORT_XN, 1, True, PHASE_CHANGE)


def test_intermediate_equal_to_destination():
    node = node_address(3, 4, 1)
    result = route(node, node, node, 0, PORT_YN)
    assert result == model.Route(PORT_LOCAL, 1, True, EJECTION)
    assert result.slots_needed is None


def test_all_three_equal():
    node = node_address(5, 6, 3)
    result = route(node, node, node, 0, PORT_LOCAL)
    assert result == model.Route(PORT_LOCAL, 1, True, EJECTION)
    assert len(model.walk(node, node, node)) == 1


def test_destination_equal_to_source():
    source = node_address(1, 1, 1)
    inter = node_address(3, 1, 1)
    hops = model.walk(source, source, inter)
    assert [hop[2].out_port for hop in hops] == [PORT_XP, PORT_XP, PORT_XN, PORT_XN, PORT_LOCAL]
    assert [hop[2].out_vc for hop in hops] == [0, 0, 1, 1, 1]


def test_phase_one_never_changes_again():
    node = node_address(0, 0, 0)
    result = route(node, node_address(1, 0, 0), node, 1, PORT_YN)
    assert result == model.Route(PORT_XP, 1, False, TURN)


def test_continue_and_turn():
    node = node_address(4, 4, 0)
    assert route(node, 0, node_address(6, 4, 0), 0, PORT_XN).packet_class == CONTINUE
    assert route(node, 0, node_address(4, 6, 0), 0, PORT_XN).packet_class == TURN
    assert route(node, 0, node_address(4, 6, 0), 0, PORT_YN).packet_class == CONTINUE
    assert route(node, 0, node_address(4, 4, 1), 0, PORT_YP).packet_class == TURN


# slots, bubbles and ejection
def test_slots_needed():
    assert {name: model.SLOTS_NEEDED[name] for name in (CONTINUE, INJECTION, TURN, PHASE_CHANGE)} == {
        CONTINUE: 1, INJECTION: 2, TURN: 2, PHASE_CHANGE: 2}


def test_grant_thresholds():
    continuing = model.Route(PORT_XP, 0, False, CONTINUE)
    turning = model.Route(PORT_YP, 0, False, TURN)
    assert model.grant_allowed(continuing, 1, 0, 9)
    assert not model.grant_allowed(continuing, 0, 0, 9)
    assert model.grant_allowed(turning, 2, 0, 2)
    assert not model.grant_allowed(turning, 1, 0, 2)


@pytest.mark.parametrize("packet_class", [INJECTION, PHASE_CHANGE, EJECTION])
def test_ejection_needs_whole_packet(packet_class):
    ejecting = model.Route(PORT_LOCAL, 1, packet_class == PHASE_CHANGE, EJECTION)
    for length in range(2, 10):
        assert model.grant_allowed(ejecting, 0, length, length)
        assert not model.grant_allowed(ejecting, 7, length - 1, length)


def test_slot_counter():
    counter = model.SlotCounter()
    assert counter.free == 7
    for _ in range(6):
        counter.cycle(grant=True, credit=False)
    assert counter.free == 1
    assert counter.can_grant(CONTINUE) and not counter.can_grant(INJECTION)
    counter.cycle(grant=True, credit=True)
    assert counter.free == 1
    counter.cycle(grant=False, credit=True)
    assert counter.can_grant(TURN)
    with pytest.raises(AssertionError):
        for _ in range(6):
            counter.cycle(grant=False, credit=True)


# allocator reservations
def test_wait_count_rules():
    reservations = model.Reservations()
    request = {2: (PORT_XP, 0)}
    for _ in range(5):
        reservations.cycle(request)
    assert reservations.wait[2] == 5
    for _ in range(3):
        reservations.cycle({})
    assert reservations.wait[2] == 5
    reservations.cycle(request, busy={2})
    assert reservations.wait[2] == 5
    reservations.cycle(request, busy={2}, granted={2})
    assert reservations.wait[2] == 0
    for _ in range(40):
        reservations.cycle(request)
    assert reservations.wait[2] == model.WAIT_LIMIT


def test_claim_after_the_limit_and_handover():
    reservations = model.Reservations()
    requests = {2: (PORT_XP, 1), 4: (PORT_XP, 1)}
    for _ in range(model.WAIT_LIMIT):
        reservations.cycle(requests)
    assert reservations.wait == [0, 0, 32, 0, 32, 0, 0]
    assert not reservations.owner
    reservations.cycle(requests)
    assert reservations.owner == {(PORT_XP, 1): 2}
    assert reservations.barred(4, PORT_XP, 1) and not reservations.barred(2, PORT_XP, 1)
    assert not reservations.barred(4, PORT_XP, 0)
    for _ in range(10):
        reservations.cycle(requests)
    assert reservations.owner == {(PORT_XP, 1): 2}
    reservations.cycle({4: (PORT_XP, 1)}, busy={2}, granted={2})
    assert reservations.owner == {(PORT_XP, 1): 4}
    assert reservations.wait[2] == 0 and reservations.wait[4] == 32


def test_one_reservation_per_input():
    # the claim takes the target of the request that brought the count to the limit
    reservations = model.Reservations()
    first, second = (PORT_YP, 0), (PORT_ZN, 1)
    for cycle in range(model.WAIT_LIMIT + 20):
        reservations.cycle({1: first if cycle % 2 == 0 else second})
    assert reservations.owner == {second: 1}
    assert reservations.wait[1] == model.WAIT_LIMIT


def test_ejection_reserved_as_a_whole():
    reservations = model.Reservations()
    for _ in range(model.WAIT_LIMIT + 1):
        reservations.cycle({3: (PORT_LOCAL, 1)})
    assert reservations.barred(0, PORT_LOCAL, 0) and reservations.barred(0, PORT_LOCAL, 1)
    assert not reservations.barred(3, PORT_LOCAL, 0)


def cycles_without_reservation(stood, start):
    gap = 0
    while not stood[start + gap]:
        gap += 1
    return gap


def test_end_by_time_restarts_and_cools():
    reservations = model.Reservations()
    target = (PORT_ZP, 0)
    stood = []
    for cycle in range(300):
        requests = {3: target}
        if cycle >= 50:
            requests[5] = target
        reservations.cycle(requests)
        stood.append(target in reservations.owner)
    first = stood.index(True)
    assert first == model.WAIT_LIMIT
    assert stood[first:first + model.HOLD_LIMIT] == [True] * model.HOLD_LIMIT
    end = first + model.HOLD_LIMIT
    assert cycles_without_reservation(stood, end) == model.WAIT_LIMIT + 1
    # input 5 reached the limit during the reservation and was restarted with the owner
    assert stood[end + model.WAIT_LIMIT + 1]


class OneOutput:
    # inputs that request one output, lowest input first, and a neighbor that returns slots
    # or ejection room
    def __init__(self, port, reservations, room=13):
        self.port = port
        self.reservations = reservations
        self.slots = [model.SlotCounter(), model.SlotCounter()]
        self.room = room
        self.owed = [0, 0]
        self.queues = {}
        self.tail = {}
        self.output_tail = -1
        self.won = set()
        self.cycle = 0
        self.grants = []
        self.stood = []

    def add(self, source, vc, packet_class, length, count=1):
        self.queues.setdefault(source, []).extend([(vc, packet_class, length)] * count)

    def step(self, slot_back=False, room_back=0):
        now = self.cycle
        busy = {source for source, tail in self.tail.items() if now <= tail}
        requests = {source: (self.port, queue[0][0]) for source, queue in self.queues.items() if queue}
        winner = None
        if now >= self.output_tail:
            for source in sorted(requests):
                if now < self.tail.get(source, -1):
                    continue
                vc, packet_class, length = self.queues[source][0]
                if self.reservations.barred(source, self.port, vc):
                    continue
                if self.port == PORT_LOCAL:
                    fits = model.ejection_allowed(self.room, length)
                else:
                    fits = self.slots[vc].can_grant(packet_class)
                if fits:
                    winner = source
                    break
        granted_vc = None
        if winner is not None:
            granted_vc, _, length = self.queues[winner].pop(0)
            self.tail[winner] = now + length
            self.output_tail = now + length
            self.grants.append((now, winner))
            if self.port == PORT_LOCAL:
                self.room -= length
        if self.port == PORT_LOCAL:
            self.room += room_back
        else:
            for vc in (0, 1):
                credit = slot_back and vc == 0 and self.owed[0] > 0
                self.owed[vc] += int(granted_vc == vc) - int(credit)
                self.slots[vc].cycle(grant=granted_vc == vc, credit=credit)
        self.reservations.cycle(requests, busy=busy, granted=self.won)
        self.won = {winner} if winner is not None else set()
        self.stood.append(dict(self.reservations.owner))
        self.cycle += 1

    def first_grant(self, source):
        return next((cycle for cycle, winner in self.grants if winner == source), None)


def hovering_output(reservations, cycles, period=3):
    # continuing 2-flit packets on yn take every slot that comes back, so the count stays at 0
    # or 1, and an injected packet for the same output and channel arrives at cycle 10
    output = OneOutput(PORT_YP, reservations)
    output.add(PORT_YN, 0, CONTINUE, 2, count=10000)
    for cycle in range(cycles):
        if cycle == 10:
            output.add(PORT_LOCAL, 0, INJECTION, 4)
        output.step(slot_back=cycle % period == 0)
    return output


def test_two_slot_packet_starves_without_reservations():
    output = hovering_output(model.Reservations(wait_limit=10 ** 9), 3000)
    assert output.first_grant(PORT_LOCAL) is None
    assert len(output.grants) > 900


def test_two_slot_packet_leaves_behind_continuing_traffic():
    period = 3
    output = hovering_output(model.Reservations(), 400, period)
    granted = output.first_grant(PORT_LOCAL)
    assert granted is not None
    # the limit, one cycle to claim, two returned slots, and the release of the output
    assert 10 + model.WAIT_LIMIT < granted <= 10 + model.WAIT_LIMIT + 2 + 2 * period + 2
    for cycle, winner in output.grants:
        if winner == PORT_YN:
            assert output.stood[cycle - 1].get((PORT_YP, 0), PORT_YN) == PORT_YN


def test_reservation_that_runs_out_lets_continuing_packets_move():
    # Seven continuing packets take every slot. The neighbor returns one slot during the
    # reservation, which the injected packet cannot use, and a continuing packet that arrives
    # meanwhile takes it once the reservation has run out.
    output = OneOutput(PORT_YP, model.Reservations())
    output.add(PORT_YN, 0, CONTINUE, 2, count=model.SLOTS)
    for cycle in range(300):
        if cycle == 20:
            output.add(PORT_LOCAL, 0, INJECTION, 4)
        if cycle == 90:
            output.add(PORT_YN, 0, CONTINUE, 2)
        output.step(slot_back=cycle == 80)
    stood = [owners.get((PORT_YP, 0)) for owners in output.stood]
    first = stood.index(PORT_LOCAL)
    end = first + model.HOLD_LIMIT
    assert first == 20 + model.WAIT_LIMIT
    assert stood[first:end] == [PORT_LOCAL] * model.HOLD_LIMIT and stood[end] is None
    late = [cycle for cycle, winner in output.grants if winner == PORT_YN and cycle > first]
    assert len(late) == 1 and end < late[0] <= end + 2
    assert cycles_without_reservation([owner is not None for owner in stood], end) == model.WAIT_LIMIT + 1
    assert output.first_grant(PORT_LOCAL) is None


def test_long_packet_reaches_the_ejection_output():
    # 2-flit packets take the room as noc_out returns it, one place every second cycle
    def run(reservations):
        output = OneOutput(PORT_LOCAL, reservations)
        output.add(PORT_XN, 1, EJECTION, 2, count=10000)
        for cycle in range(1000):
            if cycle == 10:
                output.add(PORT_ZN, 1, EJECTION, 9)
            output.step(room_back=cycle % 2)
        return output.first_grant(PORT_ZN)

    assert run(model.Reservations(wait_limit=10 ** 9)) is None
    granted = run(model.Reservations())
    assert granted is not None
    assert granted <= 10 + model.WAIT_LIMIT + 2 + 2 * 9 + 2


# flit and header format
@pytest.mark.parametrize("code", range(8))
def test_length_codes(code):
    length = code + 2
    assert model.length_from_code(code) == length
    header = model.Header(dest=0x5A, inter=0xC3, src=0x81, seq=0xBEEF, length=length, payload=(1 << 85) - 3)
    flit = header.pack()
    assert (flit >> 40) & 7 == code
    assert model.Header.unpack(flit) == header
    types = model.link_types(length)
    assert len(types) == length and types[0] == model.TYPE_HEAD and types[-1] == model.TYPE_TAIL


def test_bad_length_rejected():
    for length in (0, 1, 10, 15):
        with pytest.raises(ValueError):
            model.code_from_length(length)


def test_field_positions():
    flit = model.Header(dest=0x12, inter=0x34, src=0x56, seq=0x789A, length=9).pack()
    assert flit == 0x07_789A_56_34_12
    assert model.coordinates(0xFF) == (7, 7, 3)
    assert node_address(5, 2, 3) == 0b11_010_101


def test_link_input_drops_headless_flits():
    link = model.LinkInput()
    assert not link.receive(model.TYPE_BODY, 0, 1)
    assert not link.receive(model.TYPE_TAIL, 1, 2)
    assert not link.receive(model.TYPE_RESERVED, 0, 3)
    assert link.drop == 3
    assert link.receive(model.TYPE_HEAD, 0, 4)
    assert link.receive(model.TYPE_RESERVED, 0, 5)
    assert not link.receive(model.TYPE_BODY, 1, 6)
    assert link.receive(model.TYPE_TAIL, 0, 7)
    assert link.packets[0] == [[4, 5, 7]]
    assert link.drop == 4


def test_drop_count_saturates():
    link = model.LinkInput()
    link.drop = 0xFFFE
    for _ in range(3):
        link.receive(model.TYPE_BODY, 0, 0)
    assert link.drop == 0xFFFF


# header stamping
def make_injector():
    injector = model.Injector(node=0x2A)
    for dest in range(256):
        injector.write_candidates(dest, 0x04030201 + dest)
        injector.write_seq(dest, 0)
    return injector


def test_stamp_fields():
    injector = make_injector()
    before = model.Header(dest=0x10, inter=0xEE, src=0xEE, seq=0x1234, length=5, payload=99).pack()
    candidates = [0x11, 0x02, 0x03, 0x04]
    for choice in range(4):
        after = injector.stamp(before, choice)
        assert model.stamp_is_legal(before, after, 0x2A, candidates, choice)
        assert model.field(after, model.INTER) == candidates[choice]


def test_sequence_per_destination_and_wrap():
    injector = make_injector()
    injector.write_seq(7, 0xFFFE)
    seen = [model.field(injector.stamp(model.Header(dest=7).pack(), 0), model.SEQ) for _ in range(4)]
    assert seen == [0xFFFE, 0xFFFF, 0x0000, 0x0001]
    assert model.field(injector.stamp(model.Header(dest=8).pack(), 0), model.SEQ) == 0
    assert injector.read_seq(7) == 2


def test_seq_write_ignores_upper_bits():
    injector = make_injector()
    injector.write_seq(3, 0x1234_5678)
    assert injector.read_seq(3) == 0x5678


def test_candidate_readback():
    injector = make_injector()
    injector.write_candidates(9, 0xDEADBEEF)
    assert injector.read_candidates(9) == 0xDEADBEEF
    assert injector.candidates[9] == [0xEF, 0xBE, 0xAD, 0xDE]


# routing table
def test_routing_table_of_one_node():
    node = node_address(3, 6, 1)
    stream = io.StringIO()
    model.write_routing_table(node, stream)
    lines = stream.getvalue().splitlines()
    assert len(lines) == 1 + 256 * 256 * 2 * 7
    sample = lines[1 + ((0x41 * 256 + node) * 2 + 0) * 7 + PORT_YP].split()
    assert sample == [f"{node:02x}", "41", f"{node:02x}", "0", "2", "1", "1", "1"]
    for line in lines[1:2000]:
        text = line.split()
        result = route(int(text[0], 16), int(text[1], 16), int(text[2], 16), int(text[3]), int(text[4]))
        assert [int(text[5]), int(text[6]), int(text[7])] == [result.out_port, result.out_vc,
                                                              int(result.two_slots)]


# torus sweep
def phase_zero_leg(source, inter):
    ports = []
    classes = []
    node = source
    in_port = PORT_LOCAL
    while True:
        result = route(node, source, inter, 0, in_port)
        if result.change:
            assert node == inter
            return ports, classes, in_port
        assert result.out_vc == 0 and result.out_port != PORT_LOCAL
        ports.append(result.out_port)
        classes.append(result.packet_class)
        assert len(ports) <= 10
        in_port = model.opposite_port(result.out_port)
        node = model.neighbor(node, result.out_port)


def phase_one_leg(inter, dest, first_port):
    ports = [first_port]
    classes = []
    in_port = model.opposite_port(first_port)
    node = model.neighbor(inter, first_port)
    while True:
        result = route(node, dest, inter, 1, in_port)
        assert result.out_vc == 1 and not result.change
        if result.out_port == PORT_LOCAL:
            assert node == dest and result.packet_class == EJECTION
            return ports, classes
        ports.append(result.out_port)
        classes.append(result.packet_class)
        assert len(ports) <= 10
        in_port = model.opposite_port(result.out_port)
        node = model.neighbor(node, result.out_port)


def test_torus_sweep():
    nodes = range(model.NODES)

    # phase 0 from every source to every intermediate
    arrival = {}
    for source in nodes:
        for inter in nodes:
            ports, classes, in_port = phase_zero_leg(source, inter)
            assert ports == expected_ports(source, inter)
            assert len(ports) == model.hop_count(source, inter)
            assert classes == expected_classes(ports, INJECTION)
            arrival[source, inter] = in_port

    # phase change, then phase 1 from every intermediate to every destination
    junction = {}
    for inter in nodes:
        in_ports = {arrival[source, inter] for source in nodes}
        for dest in nodes:
            expected = expected_ports(inter, dest)
            changes = {}
            for in_port in in_ports:
                result = route(inter, dest, inter, 0, in_port)
                assert result.change and result.out_vc == 1
                if not expected:
                    assert result.out_port == PORT_LOCAL and result.packet_class == EJECTION
                else:
                    first_class = INJECTION if in_port == PORT_LOCAL else PHASE_CHANGE
                    assert result.out_port == expected[0] and result.packet_class == first_class
                changes[in_port] = result
            if expected:
                ports, classes = phase_one_leg(inter, dest, expected[0])
                assert ports == expected
                assert len(ports) == model.hop_count(inter, dest)
                assert classes == expected_classes(ports, None)[1:]
            junction[inter, dest] = changes

    # every triple meets a checked phase change
    triples = 0
    for inter in nodes:
        for source in nodes:
            in_port = arrival[source, inter]
            for dest in nodes:
                assert in_port in junction[inter, dest]
                triples += 1
    assert triples == 256 ** 3


def test_sampled_walks():
    generator = random.Random(2026)
    for _ in range(40000):
        source, inter, dest = (generator.randrange(256) for _ in range(3))
        hops = model.walk(source, dest, inter)
        first = expected_ports(source, inter)
        second = expected_ports(inter, dest)
        assert [hop[2].out_port for hop in hops] == first + second + [PORT_LOCAL]
        assert [hop[2].out_vc for hop in hops] == [0] * len(first) + [1] * (len(second) + 1)
        classes = [hop[2].packet_class for hop in hops]
        if source == inter:
            expected = expected_classes(second, INJECTION)
        else:
            expected = expected_classes(first, INJECTION) + expected_classes(second, PHASE_CHANGE)
        assert classes == expected + [EJECTION]
        assert hops[-1][0] == dest
