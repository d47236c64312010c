#!/usr/bin/env python3
import argparse
import collections
import random
import sys

HEADER_BYTES = {
    "eth": 14,
    "vlan": 4,
    "mpls": 4,
    "ipv4": 20,
    "ipv6": 40,
    "udp": 8,
    "tcp": 20,
    "vxlan": 8,
}

STACKS = [
    ("eth", "ipv4"),
    ("eth", "ipv6"),
    ("eth", "ipv4", "udp"),
    ("eth", "ipv4", "tcp"),
    ("eth", "ipv6", "tcp"),
    ("eth", "vlan", "ipv4"),
    ("eth", "vlan", "ipv4", "udp"),
    ("eth", "vlan", "ipv4", "tcp"),
    ("eth", "mpls", "ipv4", "tcp"),
    ("eth", "ipv4", "udp", "vxlan"),
    ("eth", "ipv6", "udp", "vxlan"),
    ("eth", "vlan", "ipv4", "udp", "vxlan"),
    ("eth", "vlan", "vlan", "ipv4", "udp"),
    ("eth", "mpls", "mpls", "ipv4", "tcp"),
    ("eth", "ipv4", "udp", "vxlan", "eth"),
    ("eth", "vlan", "ipv6", "udp", "vxlan"),
    ("eth", "vlan", "vlan", "ipv6", "tcp"),
    ("eth", "ipv4", "udp", "vxlan", "eth", "ipv4"),
    ("eth", "mpls", "mpls", "mpls", "ipv4", "udp"),
    ("eth", "vlan", "vlan", "ipv4", "udp", "vxlan"),
    ("eth", "ipv4", "udp", "vxlan", "eth", "ipv4", "udp"),
    ("eth", "vlan", "ipv4", "udp", "vxlan", "eth", "ipv4"),
    ("eth", "mpls", "mpls", "mpls", "mpls", "ipv4", "tcp"),
    ("eth", "vlan", "ipv4", "udp", "vxlan", "eth", "ipv4", "udp"),
    ("eth", "vlan", "vlan", "ipv4", "udp", "vxlan", "eth", "ipv4"),
    ("eth", "ipv4", "udp", "vxlan", "eth", "vlan", "ipv4", "tcp"),
    ("eth", "vlan", "ipv6", "udp", "vxlan", "eth", "ipv4", "udp"),
    ("eth", "mpls", "mpls", "mpls", "mpls", "mpls", "ipv4", "udp"),
    ("eth", "mpls", "mpls", "mpls", "mpls", "mpls", "mpls", "ipv4"),
]

BEAT_BYTES = 64
ROW_BYTES = 32
FCS_BYTES = 4
GAP_BYTES = 20
MAX_HEADERS = 8
CONTEXTS_PER_UNIT = 4

# 400 Gb/s at 1.125 GHz is exactly 400/9 bytes a cycle
RATE_NUMERATOR = 400
RATE_DENOMINATOR = 9

EDGE_BEAT0 = 2
EDGE_BEAT1 = 3
EDGE_ROOT_LEAF = 3
EDGE_FIRST_STEP = 4
STEP_CYCLES = 3
LEAF_CYCLES = 2
EDGE_LAST_ISSUE = 30
EDGE_HANDOFF_READ = 33
SLIP_LIMIT = 6
HANDOFF_DEPTH = 20
TAG_WINDOW_CYCLES = 32


def header_offsets(stack):
    offsets = []
    position = 0
    for name in stack:
        offsets.append(position)
        position += HEADER_BYTES[name]
    return offsets, position


def stacks_for(length, headers):
    fitting = []
    for stack in STACKS:
        if len(stack) != headers:
            continue
        _, end = header_offsets(stack)
        if end <= length - FCS_BYTES:
            fitting.append(stack)
    return fitting


class Packet:
    __slots__ = ("number", "length", "stack", "beats", "sop", "needs_beat1",
                 "unit", "dropped", "incomplete", "leaf_edge", "issues",
                 "ninth_header")

    def __init__(self, number, length, stack):
        self.number = number
        self.length = length
        self.stack = stack
        self.beats = -(-length // BEAT_BYTES)
        offsets, _ = header_offsets(stack)
        # a step reads the row holding its header's start and the next row
        self.needs_beat1 = [self.beats > 1 and offset // ROW_BYTES + 1 >= 2
                            for offset in offsets[1:MAX_HEADERS]]
        self.ninth_header = len(stack) > MAX_HEADERS
        self.sop = None
        self.unit = None
        self.dropped = False
        self.incomplete = False
        self.leaf_edge = None
        self.issues = []


class Context:
    __slots__ = ("packet", "slot", "issued", "due", "beat1_edge", "free_edge")

    def __init__(self, packet, slot):
        self.packet = packet
        self.slot = slot
        self.issued = 0
        self.due = packet.sop + EDGE_FIRST_STEP
        self.beat1_edge = None
        self.free_edge = None

    def steps(self):
        return len(self.packet.needs_beat1)

    def step_ready(self, edge):
        if self.free_edge is not None or self.due > edge:
            return False
        if not self.packet.needs_beat1[self.issued]:
            return True
        return self.beat1_edge is not None and self.beat1_edge < edge

    def urgency(self):
        # least slack first: every context assumes the most steps it may
        # still need, so slack orders by sop plus three cycles a step done
        return (self.packet.sop + STEP_CYCLES * self.issued, self.packet.sop)


class Unit:
    def __init__(self, number):
        self.number = number
        self.contexts = [None] * CONTEXTS_PER_UNIT
        self.held = None
        self.operations = 0
        self.peak_busy = 0

    def busy(self):
        return sum(1 for context in self.contexts if context is not None)

    def free_slot(self):
        for slot, context in enumerate(self.contexts):
            if context is None:
                return slot
        return None


def schedule_frames(frames):
    packets = []
    cumulative = 0
    earliest = 0
    for number, (length, stack) in enumerate(frames):
        packet = Packet(number, length, stack)
        rate_limit = -(-cumulative * RATE_DENOMINATOR // RATE_NUMERATOR)
        packet.sop = max(earliest, rate_limit)
        earliest = packet.sop + packet.beats
        cumulative += length + GAP_BYTES
        packets.append(packet)
    return packets


class Result:
    pass


def simulate(packets, unit_count, rotate_ties=False):
    units = [Unit(number) for number in range(unit_count)]
    arrivals = {}
    active = []
    handoff_events = []
    next_packet = 0
    last_edge = packets[-1].sop + EDGE_HANDOFF_READ + 1
    peak_busy_total = 0
    last_unit = -1
    recent_starts = collections.deque()
    edge = packets[0].sop

    def finish(context, edge_done):
        packet = context.packet
        context.free_edge = edge_done
        handoff_events.append((edge_done, 1))
        handoff_events.append((packet.sop + EDGE_HANDOFF_READ, -1))
        unit = units[packet.unit]
        if unit.held is context:
            unit.held = None

    while edge <= last_edge:

        # release contexts
        for context in list(active):
            if context.free_edge is not None and context.free_edge <= edge:
                units[context.packet.unit].contexts[context.slot] = None
                active.remove(context)
            elif context.free_edge is None and edge > context.packet.sop + EDGE_LAST_ISSUE:
                context.packet.incomplete = True
                finish(context, edge)
                units[context.packet.unit].contexts[context.slot] = None
                active.remove(context)

        # bank slot of each unit
        arrival = arrivals.pop(edge, None)
        for unit in units:
            beat0 = None
            beat1 = None
            if arrival is not None and arrival[0].packet.unit == unit.number:
                if arrival[1] == 0:
                    beat0 = arrival[0]
                else:
                    beat1 = arrival[0]
            if beat1 is not None and beat1.free_edge is not None:
                beat1 = None

            ready = [context for context in unit.contexts
                     if context is not None and context.step_ready(edge)]
            held = unit.held
            held_needed = False
            if held is not None and held.free_edge is None:
                needs = held.packet.needs_beat1[held.issued]
                if needs and held.due <= edge:
                    held_needed = True

            if beat0 is not None:
                unit.operations += 1
            elif beat1 is not None and held is not None:
                held.beat1_edge = edge
                unit.held = beat1
                unit.operations += 1
                beat1 = None
            elif held_needed:
                held.beat1_edge = edge
                unit.held = None
                unit.operations += 1
            elif ready:
                context = min(ready, key=Context.urgency)
                packet = context.packet
                packet.issues.append((edge, context.due))
                context.issued += 1
                unit.operations += 1
                if context.issued == context.steps():
                    packet.leaf_edge = edge + LEAF_CYCLES
                    packet.incomplete = packet.ninth_header
                    finish(context, edge + LEAF_CYCLES)
                else:
                    context.due = edge + STEP_CYCLES
            elif held is not None:
                held.beat1_edge = edge
                unit.held = None
                unit.operations += 1
            elif beat1 is not None:
                beat1.beat1_edge = edge
                unit.operations += 1
                beat1 = None

            if beat1 is not None:
                unit.held = beat1

        # dispatch at sop
        if next_packet < len(packets) and packets[next_packet].sop == edge:
            packet = packets[next_packet]
            next_packet += 1
            candidates = [unit for unit in units if unit.free_slot() is not None]
            while recent_starts and recent_starts[0] < edge - TAG_WINDOW_CYCLES:
                recent_starts.popleft()
            rate_limited = len(recent_starts) >= HANDOFF_DEPTH
            if not rate_limited:
                recent_starts.append(edge)
            if rate_limited:
                packet.dropped = True
            elif not packet.needs_beat1:
                handoff_events.append((edge + EDGE_ROOT_LEAF, 1))
                handoff_events.append((edge + EDGE_HANDOFF_READ, -1))
            elif not candidates:
                packet.dropped = True
            else:
                if rotate_ties:
                    unit = min(candidates, key=lambda item: (
                        item.busy(), (item.number - last_unit - 1) % unit_count))
                else:
                    unit = min(candidates, key=lambda item: (item.busy(), item.number))
                last_unit = unit.number
                slot = unit.free_slot()
                context = Context(packet, slot)
                packet.unit = unit.number
                unit.contexts[slot] = context
                active.append(context)
                arrivals[edge + EDGE_BEAT0] = (context, 0)
                if packet.beats > 1:
                    arrivals[edge + EDGE_BEAT1] = (context, 1)
                busy = unit.busy()
                unit.peak_busy = max(unit.peak_busy, busy)
                peak_busy_total = max(peak_busy_total, sum(item.busy() for item in units))

        # skip idle stretches
        if not active and not arrivals and next_packet < len(packets):
            edge = max(edge + 1, packets[next_packet].sop)
        else:
            edge += 1

    result = Result()
    result.packets = len(packets)
    result.units = units
    result.cycles = last_edge - packets[0].sop
    result.dropped = sum(1 for packet in packets if packet.dropped)
    result.incomplete = sum(1 for packet in packets if packet.incomplete)
    result.worst_wait = 0
    result.worst_slip = 0
    result.worst_last_issue = 0
    for packet in packets:
        for index, (issue, due) in enumerate(packet.issues):
            result.worst_wait = max(result.worst_wait, issue - due)
            nominal = packet.sop + EDGE_FIRST_STEP + STEP_CYCLES * index
            result.worst_slip = max(result.worst_slip, issue - nominal)
        if packet.issues:
            result.worst_last_issue = max(result.worst_last_issue,
                                          packet.issues[-1][0] - packet.sop)
    result.peak_busy_total = peak_busy_total
    occupancy = 0
    result.peak_handoff = 0
    for _, change in sorted(handoff_events):
        occupancy += change
        result.peak_handoff = max(result.peak_handoff, occupancy)
    return result


def uniform(length, headers):
    def generate(count, rng):
        stacks = stacks_for(length, headers)
        return [(length, rng.choice(stacks)) for _ in range(count)]
    return generate


def periodic(short_length):
    def generate(count, rng):
        long_stacks = stacks_for(128, 8)
        short_stacks = stacks_for(short_length, 5)
        frames = []
        while len(frames) < count:
            frames.append((128, rng.choice(long_stacks)))
            for _ in range(4):
                frames.append((short_length, rng.choice(short_stacks)))
        return frames[:count]
    return generate


def random_frame(rng, length, most_headers):
    # half the frames carry the deepest stack allowed, the rest fewer headers
    if rng.random() < 0.5:
        headers = most_headers
    else:
        headers = rng.randint(2, most_headers)
    stacks = stacks_for(length, headers)
    while not stacks:
        headers -= 1
        stacks = stacks_for(length, headers)
    return (length, rng.choice(stacks))


def random_envelope(count, rng):
    frames = []
    while len(frames) < count:
        kind = rng.random()
        if kind < 0.3:
            frames.append(random_frame(rng, 64, 5))
        elif kind < 0.6:
            frames.append(random_frame(rng, rng.randint(69, 127), 5))
        elif kind < 0.85:
            frames.append(random_frame(rng, rng.randint(128, 256), 8))
        else:
            frames.append(random_frame(rng, rng.randint(257, 1518), 8))
    return frames


def random_short(count, rng):
    frames = []
    while len(frames) < count:
        kind = rng.random()
        if kind < 0.4:
            frames.append((64, rng.choice(stacks_for(64, 5))))
        elif kind < 0.7:
            frames.append((rng.randint(69, 127), rng.choice(stacks_for(69, 5))))
        else:
            frames.append((rng.randint(128, 160), rng.choice(stacks_for(128, 8))))
    return frames


def random_half(count, rng):
    long_stacks = stacks_for(128, 8)
    short_stacks = stacks_for(69, 5)
    frames = []
    for _ in range(count):
        if rng.random() < 0.5:
            frames.append((69, rng.choice(short_stacks)))
        else:
            frames.append((128, rng.choice(long_stacks)))
    return frames


TRAFFIC = {
    "uniform-64": uniform(64, 5),
    "uniform-69": uniform(69, 5),
    "uniform-128": uniform(128, 8),
    "periodic-64": periodic(64),
    "periodic-69": periodic(69),
    "random-envelope": random_envelope,
    "random-short": random_short,
    "random-half": random_half,
}

# outside the envelope, kept to show that the gate can fail
BEYOND_ENVELOPE = {
    "beyond-64-eight": uniform(64, 8),
}


def format_loads(result):
    return " ".join("%.2f" % (unit.operations / result.cycles) for unit in result.units)


def format_busy(result):
    return " ".join(str(unit.peak_busy) for unit in result.units)


def passes(result):
    return (result.worst_slip <= SLIP_LIMIT
            and result.dropped == 0
            and result.incomplete == 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packets", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", type=int, nargs="+", default=[4, 3])
    parser.add_argument("--set", dest="sets", nargs="+", default=list(TRAFFIC),
                        choices=list(TRAFFIC) + list(BEYOND_ENVELOPE))
    parser.add_argument("--tie-break", choices=["lowest", "rotate"], default="lowest")
    arguments = parser.parse_args()

    generators = dict(TRAFFIC)
    generators.update(BEYOND_ENVELOPE)
    gate_units = 4 if 4 in arguments.units else arguments.units[0]
    failed = []

    print("%-16s %5s %8s %5s %5s %5s %5s %5s %-9s %5s %7s  %s" % (
        "set", "units", "packets", "slip", "wait", "last", "drop", "incpl",
        "busy", "peak", "handoff", "bank load"))
    for name in arguments.sets:
        rng = random.Random("%s-%d" % (name, arguments.seed))
        frames = generators[name](arguments.packets, rng)
        for unit_count in arguments.units:
            packets = schedule_frames(frames)
            result = simulate(packets, unit_count, arguments.tie_break == "rotate")
            verdict = "pass" if passes(result) else "FAIL"
            print("%-16s %5d %8d %5d %5d %5d %5d %5d %-9s %5d %7d  %s  %s" % (
                name, unit_count, result.packets, result.worst_slip,
                result.worst_wait, result.worst_last_issue, result.dropped,
                result.incomplete, format_busy(result), result.peak_busy_total,
                result.peak_handoff, format_loads(result), verdict))
            sys.stdout.flush()
            if unit_count == gate_units and not passes(result):
                failed.append(name)

    if failed:
        print("gate missed with %d units: %s" % (gate_units, " ".join(failed)))
        return 1
    print("gate met with %d units: worst slip at most %d cycles, no drop" % (
        gate_units, SLIP_LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
