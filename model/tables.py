#!/usr/bin/env python3
import argparse
import sys

STATE_COUNT = 64
POLICY_COUNT = 512
PROFILE_COUNT = 64

KIND_OTHER = 0
KIND_IPV4 = 1
KIND_IPV6 = 2
KIND_UDP = 3

TRUNCATE_NONE = 0
TRUNCATE_FIXED = 1
TRUNCATE_AFTER_LEAF = 2

ETHERNET = 0
VLAN = 1
MPLS = 2
IPV4 = 3
IPV6 = 4
UDP = 5
TCP = 6
VXLAN = 7
PAYLOAD = 8
UNKNOWN = 9

STATE_NAMES = {
    ETHERNET: "ethernet",
    VLAN: "vlan",
    MPLS: "mpls",
    IPV4: "ipv4",
    IPV6: "ipv6",
    UDP: "udp",
    TCP: "tcp",
    VXLAN: "vxlan",
    PAYLOAD: "payload",
    UNKNOWN: "unknown",
}


def put(word, value, low, width):
    if value < 0 or value >= 1 << width:
        raise ValueError("value %d does not fit %d bits" % (value, width))
    return word | (value << low)


def candidate(value, next_state, mask=0xFFFF):
    return (value, mask, next_state)


def state_entry(key_offset=0, length_offset=0, length_mask=0, length_shift=0,
                length_scale=0, length_base=0, loop=None, loop_next=0, candidates=(),
                default_next=0, leaf=False, kind=KIND_OTHER):
    word = 0
    word = put(word, key_offset, 0, 5)
    word = put(word, length_offset, 5, 5)
    word = put(word, length_mask, 10, 8)
    word = put(word, length_shift, 18, 3)
    word = put(word, length_scale, 21, 2)
    word = put(word, length_base, 23, 8)
    if loop is not None:
        loop_offset, loop_value, loop_mask = loop
        word = put(word, 1, 31, 1)
        word = put(word, loop_offset, 32, 5)
        word = put(word, loop_value, 37, 16)
        word = put(word, loop_mask, 53, 16)
    if len(candidates) > 4:
        raise ValueError("a state has four candidates")
    for index, (value, mask, next_state) in enumerate(candidates):
        low = 69 + 39 * index
        word = put(word, value, low, 16)
        word = put(word, mask, low + 16, 16)
        word = put(word, next_state, low + 32, 6)
        word = put(word, 1, low + 38, 1)
    word = put(word, default_next, 225, 6)
    word = put(word, int(leaf), 231, 1)
    word = put(word, kind, 232, 2)
    word = put(word, loop_next, 234, 6)
    return word


def signed_field(value, width):
    if value < -(1 << (width - 1)) or value >= 1 << (width - 1):
        raise ValueError("value %d does not fit %d signed bits" % (value, width))
    return value & ((1 << width) - 1)


def policy_entry(profile=0, mask_enable=False, strip=None, truncate_mode=TRUNCATE_NONE,
                 truncate_length=0, fill=0):
    word = 0
    word = put(word, profile, 0, 6)
    word = put(word, int(mask_enable), 6, 1)
    if strip is not None:
        state, last, start, length = strip
        word = put(word, 1, 7, 1)
        word = put(word, state, 8, 6)
        word = put(word, int(last), 14, 1)
        word = put(word, signed_field(start, 6), 15, 6)
        word = put(word, length, 21, 6)
    word = put(word, truncate_mode, 27, 2)
    word = put(word, truncate_length, 29, 10)
    word = put(word, fill, 56, 8)
    return word


def mask_rule(state, start, length, last=False):
    return (state, last, start, length)


def mask_profile(rules):
    if len(rules) > 8:
        raise ValueError("a profile has eight rules")
    word = 0
    for index, (state, last, start, length) in enumerate(rules):
        low = 32 * index
        word = put(word, state, low, 6)
        word = put(word, int(last), low + 6, 1)
        word = put(word, 1, low + 7, 1)
        word = put(word, start, low + 8, 8)
        word = put(word, length, low + 16, 8)
    return word


def standard_graph():
    entries = [0] * STATE_COUNT

    # 802.1ad takes the loop match, as the fifth successor of the ethertype
    entries[ETHERNET] = state_entry(
        key_offset=12, length_base=14, loop=(12, 0x88A8, 0xFFFF), loop_next=VLAN,
        candidates=[candidate(0x8100, VLAN), candidate(0x0800, IPV4),
                    candidate(0x86DD, IPV6), candidate(0x8847, MPLS)],
        default_next=UNKNOWN)

    # the tag record starts at the tci and ends after the inner ethertype, so a strip
    # from -2 over 4 bytes removes exactly one tag
    entries[VLAN] = state_entry(
        key_offset=2, length_base=4, loop=(2, 0x8100, 0xFFFF),
        candidates=[candidate(0x88A8, VLAN), candidate(0x0800, IPV4),
                    candidate(0x86DD, IPV6), candidate(0x8847, MPLS)],
        default_next=UNKNOWN)

    # loop while the bottom-of-stack bit (bit 8 of bytes 2 and 3) is clear,
    # then pick the payload by the first nibble after the label
    entries[MPLS] = state_entry(
        key_offset=4, length_base=4, loop=(2, 0x0000, 0x0100),
        candidates=[candidate(0x4000, IPV4, mask=0xF000),
                    candidate(0x6000, IPV6, mask=0xF000)],
        default_next=PAYLOAD)

    entries[IPV4] = state_entry(
        key_offset=8, length_offset=0, length_mask=0x0F, length_scale=2,
        candidates=[candidate(0x0011, UDP, mask=0x00FF),
                    candidate(0x0006, TCP, mask=0x00FF)],
        default_next=PAYLOAD, kind=KIND_IPV4)

    entries[IPV6] = state_entry(
        key_offset=6, length_base=40,
        candidates=[candidate(0x1100, UDP, mask=0xFF00),
                    candidate(0x0600, TCP, mask=0xFF00)],
        default_next=PAYLOAD, kind=KIND_IPV6)

    entries[UDP] = state_entry(
        key_offset=2, length_base=8,
        candidates=[candidate(4789, VXLAN)],
        default_next=PAYLOAD, kind=KIND_UDP)

    entries[TCP] = state_entry(
        length_offset=12, length_mask=0x0F, length_shift=4, length_scale=2,
        leaf=True)

    # the vxlan record also takes the inner ethernet header and matches its ethertype
    # like the ethernet state, so that a vxlan frame with an inner tag, ipv4 and udp
    # still fits in eight records
    entries[VXLAN] = state_entry(
        key_offset=20, length_base=22, loop=(20, 0x88A8, 0xFFFF), loop_next=VLAN,
        candidates=[candidate(0x8100, VLAN), candidate(0x0800, IPV4),
                    candidate(0x86DD, IPV6), candidate(0x8847, MPLS)],
        default_next=UNKNOWN)

    entries[PAYLOAD] = state_entry(leaf=True)

    entries[UNKNOWN] = state_entry(leaf=True)

    return entries


def empty_policies():
    return [0] * POLICY_COUNT


def empty_profiles():
    return [0] * PROFILE_COUNT


def hex_words(entries, bits=256):
    digits = bits // 4
    return ["%0*x" % (digits, entry) for entry in entries]


def apb_words(entry):
    return [(entry >> (32 * index)) & 0xFFFFFFFF for index in range(8)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hex", help="write the standard graph as 64 lines of 256-bit hex")
    parser.add_argument("--apb", action="store_true",
                        help="print DATA0 to DATA7 for each used state")
    arguments = parser.parse_args()

    entries = standard_graph()
    if arguments.hex:
        with open(arguments.hex, "w") as output:
            output.write("\n".join(hex_words(entries)) + "\n")
    if arguments.apb:
        for state, name in sorted(STATE_NAMES.items()):
            words = " ".join("%08x" % word for word in apb_words(entries[state]))
            print("%2d %-15s %s" % (state, name, words))
    if not arguments.hex and not arguments.apb:
        sys.stdout.write("\n".join(hex_words(entries)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
