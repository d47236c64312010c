#!/usr/bin/env python3
import sys

WINDOW_BYTES = 128
MAX_RECORDS = 8
FCS_BYTES = 4
MIN_TRUNCATION = 64
PATCH_SLOTS = 4
IPV4_SLOTS = 2

KIND_OTHER = 0
KIND_IPV4 = 1
KIND_IPV6 = 2
KIND_UDP = 3

DROP_PARSE = "parse"


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


class StateEntry:
    def __init__(self, word):
        self.key_offset = bits(word, 0, 5)
        self.length_offset = bits(word, 5, 5)
        self.length_mask = bits(word, 10, 8)
        self.length_shift = bits(word, 18, 3)
        self.length_scale = bits(word, 21, 2)
        self.length_base = bits(word, 23, 8)
        self.loop_enable = bits(word, 31, 1) == 1
        self.loop_offset = bits(word, 32, 5)
        self.loop_value = bits(word, 37, 16)
        self.loop_mask = bits(word, 53, 16)
        self.candidates = []
        for index in range(4):
            low = 69 + 39 * index
            self.candidates.append((
                bits(word, low, 16),
                bits(word, low + 16, 16),
                bits(word, low + 32, 6),
                bits(word, low + 38, 1) == 1))
        self.default_next = bits(word, 225, 6)
        self.leaf = bits(word, 231, 1) == 1
        self.kind = bits(word, 232, 2)
        self.loop_next = bits(word, 234, 6)


class PolicyEntry:
    def __init__(self, word):
        self.profile = bits(word, 0, 6)
        self.mask_enable = bits(word, 6, 1) == 1
        self.strip_enable = bits(word, 7, 1) == 1
        self.strip_state = bits(word, 8, 6)
        self.strip_last = bits(word, 14, 1) == 1
        self.strip_start = signed(bits(word, 15, 6), 6)
        self.strip_length = bits(word, 21, 6)
        self.truncate_mode = bits(word, 27, 2)
        self.truncate_length = bits(word, 29, 10)
        self.fill = bits(word, 56, 8)


class MaskRule:
    def __init__(self, word):
        self.state = bits(word, 0, 6)
        self.last = bits(word, 6, 1) == 1
        self.enable = bits(word, 7, 1) == 1
        self.start = bits(word, 8, 8)
        self.length = bits(word, 16, 8)


def mask_rules(profile_word):
    return [MaskRule(bits(profile_word, 32 * index, 32)) for index in range(8)]


class Tables:
    def __init__(self, states, policies, profiles):
        self.states = list(states)
        self.policies = list(policies)
        self.profiles = list(profiles)


class Record:
    def __init__(self, state, offset, kind):
        self.state = state
        self.offset = offset
        self.kind = kind

    def __repr__(self):
        return "Record(%d, %d, %d)" % (self.state, self.offset, self.kind)


class Parse:
    def __init__(self):
        self.records = []
        self.complete = False
        self.leaf_end = None
        self.reason = None

    def find(self, state, last):
        matches = [record for record in self.records if record.state == state]
        if not matches:
            return None
        return matches[-1] if last else matches[0]


def field16(frame, position):
    return (frame[position] << 8) | frame[position + 1]


def parse(frame, states):
    result = Parse()
    limit = min(len(frame), WINDOW_BYTES)
    state = 0
    offset = 0

    while True:
        entry = StateEntry(states[state])

        # a record holds a 7-bit offset, so even a leaf that reads nothing must
        # start inside the window
        if offset >= WINDOW_BYTES:
            result.reason = "header past the window"
            return result

        reads = []
        if entry.length_mask:
            reads.append(offset + entry.length_offset)
        if not entry.leaf:
            reads += [offset + entry.key_offset, offset + entry.key_offset + 1]
            if entry.loop_enable:
                reads += [offset + entry.loop_offset, offset + entry.loop_offset + 1]
        if reads and max(reads) >= limit:
            result.reason = "field past the window or the frame"
            return result

        if len(result.records) == MAX_RECORDS:
            result.reason = "ninth header"
            return result
        result.records.append(Record(state, offset, entry.kind))

        length = entry.length_base
        if entry.length_mask:
            length_byte = frame[offset + entry.length_offset]
            length += ((length_byte >> entry.length_shift) & entry.length_mask) << entry.length_scale

        if entry.leaf:
            result.complete = True
            result.leaf_end = offset + length
            return result

        if entry.loop_enable:
            loop_field = field16(frame, offset + entry.loop_offset)
            if loop_field & entry.loop_mask == entry.loop_value & entry.loop_mask:
                state = entry.loop_next or state
                offset += length
                continue

        key = field16(frame, offset + entry.key_offset)
        next_state = entry.default_next
        for value, mask, candidate_next, valid in entry.candidates:
            if valid and key & mask == value & mask:
                next_state = candidate_next
                break
        state = next_state
        offset += length


class Outcome:
    def __init__(self):
        self.frame = None
        self.drop = None
        self.parse = None
        self.strip = None
        self.strip_error = False
        self.truncation = None
        self.truncated = False


class Counters:
    def __init__(self):
        self.rx_frames = 0
        self.tx_frames = 0
        self.drop_parse = 0
        self.strip_errors = 0

    def add(self, outcome):
        self.rx_frames += 1
        if outcome.drop == DROP_PARSE:
            self.drop_parse += 1
        else:
            self.tx_frames += 1
            self.strip_errors += int(outcome.strip_error)


def strip_range(policy, parse_result, length):
    if not policy.strip_enable or policy.strip_length == 0:
        return None, False
    header = parse_result.find(policy.strip_state, policy.strip_last)
    if header is None:
        return None, False
    start = header.offset + policy.strip_start
    end = start + policy.strip_length
    ip_offsets = [record.offset for record in parse_result.records
                  if record.kind in (KIND_IPV4, KIND_IPV6, KIND_UDP)]
    if start < 0 or end > min(length, WINDOW_BYTES):
        return None, True
    if ip_offsets and end > ip_offsets[0]:
        return None, True
    return (start, policy.strip_length), False


def truncation_point(policy, parse_result, stripped):
    if policy.truncate_mode == 1:
        point = policy.truncate_length
    elif policy.truncate_mode == 2:
        point = parse_result.leaf_end - stripped + policy.truncate_length
    else:
        return None
    return max(point, MIN_TRUNCATION)


def patch_slots(records):
    slots = []
    ipv4_slots = 0
    for index, record in enumerate(records):
        if record.kind == KIND_OTHER:
            continue
        if record.kind == KIND_IPV4:
            if ipv4_slots == IPV4_SLOTS:
                continue
            ipv4_slots += 1
        slots.append(index)
        if len(slots) == PATCH_SLOTS:
            break
    return slots


def read_byte(data, position):
    if 0 <= position < len(data):
        return data[position]
    return 0


def write_field(data, position, value):
    for index, byte in enumerate((value >> 8, value & 0xFF)):
        if 0 <= position + index < len(data):
            data[position + index] = byte


def ipv4_checksum(header):
    total = 0
    for position in range(0, len(header), 2):
        total += (header[position] << 8) | header[position + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def nearest_ip_kind(records, index):
    for record in reversed(records[:index]):
        if record.kind in (KIND_IPV4, KIND_IPV6):
            return record.kind
    return None


def apply_patches(output, before_mask, records, stripped, point, truncated):
    for index in patch_slots(records):
        record = records[index]
        position = record.offset - stripped
        first_byte = read_byte(before_mask, position)
        if record.kind == KIND_IPV4:
            extent = (first_byte & 0x0F) * 4
            if extent < 20:
                continue
        elif record.kind == KIND_IPV6:
            extent = 40
        else:
            extent = 8
        if position + extent > WINDOW_BYTES:
            continue

        length_position = position + 2 if record.kind == KIND_IPV4 else position + 4
        old = (read_byte(before_mask, length_position) << 8
               | read_byte(before_mask, length_position + 1))
        written = False
        if truncated:
            if record.kind == KIND_IPV6:
                datagram_end = position + 40 + old
                new = point - FCS_BYTES - position - 40
                fits = new >= 0
            else:
                datagram_end = position + old
                new = point - FCS_BYTES - position
                fits = new >= extent
            written = datagram_end > point - FCS_BYTES and fits
        if written:
            write_field(output, length_position, new)

        behind_ipv4 = nearest_ip_kind(records, index) == KIND_IPV4
        if record.kind == KIND_UDP and written and behind_ipv4:
            write_field(output, position + 6, 0)

        # a header byte that is not output counts as zero, past the truncation
        # point as well as past the end of the stripped frame
        if record.kind == KIND_IPV4:
            end = point if truncated else len(output)
            header = bytearray(read_byte(output, position + offset)
                               if position + offset < end else 0
                               for offset in range(extent))
            header[10] = 0
            header[11] = 0
            write_field(output, position + 10, ipv4_checksum(header))


def process(frame, policy_number, tables):
    frame = bytes(frame)
    outcome = Outcome()
    parse_result = parse(frame, tables.states)
    outcome.parse = parse_result
    if not parse_result.complete:
        outcome.drop = DROP_PARSE
        return outcome

    policy = PolicyEntry(tables.policies[policy_number])
    strip, outcome.strip_error = strip_range(policy, parse_result, len(frame))
    outcome.strip = strip
    stripped = strip[1] if strip else 0

    point = truncation_point(policy, parse_result, stripped)
    outcome.truncation = point
    outcome.truncated = point is not None and point < len(frame) - stripped

    masked = bytearray(frame)
    if policy.mask_enable:
        for rule in mask_rules(tables.profiles[policy.profile]):
            if not rule.enable:
                continue
            header = parse_result.find(rule.state, rule.last)
            if header is None:
                continue
            start = header.offset + rule.start
            for position in range(start, min(start + rule.length, len(frame))):
                masked[position] = policy.fill

    if strip:
        start, length = strip
        before_mask = bytearray(frame[:start] + frame[start + length:])
        output = masked[:start] + masked[start + length:]
    else:
        before_mask = bytearray(frame)
        output = masked

    apply_patches(output, before_mask, parse_result.records, stripped, point,
                  outcome.truncated)

    if outcome.truncated:
        output = output[:point]
    outcome.frame = bytes(output)
    return outcome


def selftest():
    import tables as standard

    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    # well-known example header, checksum 0xb861
    example = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    check("ipv4 checksum", ipv4_checksum(example) == 0xB861)

    ipv4 = bytearray.fromhex("4500002e0000400040110000c0a80001c0a800c7")
    ipv4[10:12] = ipv4_checksum(ipv4).to_bytes(2, "big")
    ethernet = bytes.fromhex("020000000001020000000002" "0800")
    udp = bytes.fromhex("04d20035001a" "abcd")
    frame = ethernet + bytes(ipv4) + udp + bytes(22)
    policies = standard.empty_policies()
    policies[5] = standard.policy_entry(truncate_mode=standard.TRUNCATE_FIXED,
                                        truncate_length=64)
    graph = Tables(standard.standard_graph(), policies, standard.empty_profiles())

    passed = process(frame, 0, graph)
    check("plain frame passes unchanged", passed.frame == frame)
    check("plain frame records", [(record.state, record.offset)
                                  for record in passed.parse.records]
          == [(standard.ETHERNET, 0), (standard.IPV4, 14), (standard.UDP, 34),
              (standard.PAYLOAD, 42)])

    unknown = process(frame[:12] + b"\x88\xb5" + frame[14:], 0, graph)
    check("unknown ethertype leaf", [record.state for record in unknown.parse.records]
          == [standard.ETHERNET, standard.UNKNOWN]
          and unknown.parse.leaf_end == 14)

    tags = bytes.fromhex("88a8" "000a" "8100" "0014" "0800")
    stacked = process(frame[:12] + tags + frame[14:] + bytes(8), 0, graph)
    check("service and customer tag", [(record.state, record.offset)
                                       for record in stacked.parse.records][:4]
          == [(standard.ETHERNET, 0), (standard.VLAN, 14), (standard.VLAN, 18),
              (standard.IPV4, 22)])

    longer = bytearray(frame + bytes(100))
    longer[16:18] = (146).to_bytes(2, "big")
    longer[38:40] = (126).to_bytes(2, "big")
    cut = process(bytes(longer), 5, graph)
    check("truncated length", len(cut.frame) == 64)
    check("truncated total length", cut.frame[16:18] == (46).to_bytes(2, "big"))
    check("truncated udp length", cut.frame[38:40] == (26).to_bytes(2, "big"))
    check("truncated udp checksum", cut.frame[40:42] == b"\x00\x00")
    check("truncated ipv4 checksum", ipv4_checksum(cut.frame[14:34]) == 0)

    for name in failures:
        print("selftest failed: %s" % name)
    if failures:
        return 1
    print("selftest passed")
    return 0


USAGE = """usage: hme_model.py --selftest

Runs the model's own checks. The unit tests are in model/test_hme_model.py and the
vectors in tests/cases/model_vectors.txt come from model/vectors.py.
python3 model/cross_check.py runs those vectors through the RTL in simulation and
compares the output frames and the counters with the model's."""


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print(USAGE)
    sys.exit(0 if sys.argv[1:] in (["--help"], ["-h"]) else 2)
