#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hme_model
import tables

FORMAT = """\
Writes frames with their tables, policies and the reference model's expected
outputs, for a cross-check against another model.

The output is plain text, one item a line, with tokens separated by single
spaces. Numbers are decimal unless they are called hex. Lines come in this order:

  vectors SEED COUNT [fill]
      first line, the arguments that regenerate the file. With the word fill,
      policies carry a FILL byte in bits 63:56 and directed frames for it
      follow the others. Without it, bits 63:56 are zero throughout, so the
      file holds for the frozen level of the design as well.

  tables NAME
      starts a table set. Every state, policy and profile entry of the set is
      zero unless a line below sets it. The set holds for the frames that follow
      it, up to the next tables line.
  state INDEX HEX
      state entry INDEX, 64 hex digits, entry bit 255 first
  policy INDEX HEX
      policy entry INDEX, 16 hex digits, entry bit 63 first
  profile INDEX HEX
      mask profile INDEX, 64 hex digits, bit 255 (rule 7) first

  frame NUMBER NAME POLICY LENGTH HEX
      input frame NUMBER (counting from 0 over the file) with its policy
      number and its length in bytes including the FCS field. HEX holds
      2 * LENGTH digits, frame byte 0 first. NAME says what the frame tests,
      and random frames are named random.
  parse NUMBER STATUS LEAF_END RECORD ...
      STATUS is complete or incomplete. LEAF_END is the leaf end, or - when
      the parse is incomplete. Each RECORD is STATE:OFFSET:KIND, in record
      order. An incomplete parse lists the records taken before it stopped.
  edit NUMBER STRIP TRUNCATION
      STRIP is START+LENGTH of the applied strip range in input bytes, or -.
      TRUNCATION is the output length T when the frame is truncated, or -.
  expect NUMBER dropped parse
      the frame is dropped, DROP_PARSE counts one and STRIP_ERRORS nothing
  expect NUMBER sent STRIP_ERRORS LENGTH HEX
      the frame leaves with LENGTH bytes (FCS slot included), HEX as for
      frame lines. STRIP_ERRORS is what the frame adds to that counter (0 or 1).

  counters RX_FRAMES TX_FRAMES DROP_PARSE STRIP_ERRORS
      last line, the counters after every frame of the file, starting from
      zero. Every frame counts in RX_FRAMES, dropped ones included.

The frames are processed one at a time and timing drops do not occur, so
DROP_NO_CONTEXT stays zero. Directed frames come first, then random ones
drawn from SEED.
"""

UNKNOWN_ETHERTYPES = [0x88B5, 0x88CC, 0x8808, 0x9100, 0x0806, 0x88F7]


def field(value, width=2):
    return value.to_bytes(width, "big")


def mac_header(source):
    return bytes.fromhex("020000000001") + bytes(source)


def ipv4_header(total_length, protocol, words=5, checksum=None, source=b"\xc0\x00\x02\x01"):
    header = bytearray([0x40 | words, 0]) + field(total_length) + bytes.fromhex("12344000")
    header += bytes([64, protocol, 0, 0]) + source + bytes.fromhex("c6336407")
    header += bytes(max(4 * words - 20, 0))
    if checksum is None:
        checksum = hme_model.ipv4_checksum(bytes(header))
    header[10:12] = field(checksum)
    return bytes(header[:max(4 * words, 12)])


def ipv6_header(payload_length, next_header):
    return (bytes.fromhex("6000beef") + field(payload_length) + bytes([next_header, 64])
            + bytes.fromhex("20010db8" + "00" * 11 + "01")
            + bytes.fromhex("20010db8" + "00" * 11 + "02"))


def udp_header(length, port=53, checksum=0xABCD):
    return field(40000) + field(port) + field(length) + field(checksum)


def tcp_header():
    return bytes.fromhex("9c400050" "00000001" "00000000" "5010" "ffff" "00000000")


def vxlan_header(network, inner_ethertype):
    inner = mac_header(b"\x02\x00\x00\x00\x00\x09") + field(inner_ethertype)
    return bytes.fromhex("08000000") + field(network << 8, 4) + inner


def mpls_label(label, bottom):
    return field(label << 12 | bottom << 8 | 64, 4)


def padded(headers, length):
    return headers + bytes(index & 0xFF for index in range(length - len(headers)))


class Builder:
    def __init__(self):
        self.sets = []
        self.frames = []

    def table_set(self, name, states=None):
        entries = tables.standard_graph()
        for index, word in (states or {}).items():
            entries[index] = word
        self.sets.append({"name": name, "states": entries, "policies": {},
                          "profiles": {}, "frames": []})

    def add(self, name, frame, policy=0, profile=None):
        current = self.sets[-1]
        number = len(self.frames)
        policy_number = len(current["frames"]) + 1 if policy else 0
        if policy:
            current["policies"][policy_number] = policy
        if profile is not None:
            current["profiles"][policy & 0x3F] = profile
        entry = (number, name, policy_number, bytes(frame))
        current["frames"].append(entry)
        self.frames.append(entry)


def directed(builder):
    policy = tables.policy_entry
    fixed = tables.TRUNCATE_FIXED
    after_leaf = tables.TRUNCATE_AFTER_LEAF
    eth = mac_header(b"\x02\x00\x00\x00\x00\x02")

    builder.table_set("standard")
    builder.add("ipv4_udp", padded(eth + field(0x0800) + ipv4_header(46, 17) + udp_header(26), 64))
    builder.add("ipv6_tcp", padded(eth + field(0x86DD) + ipv6_header(40, 6) + tcp_header(), 98))
    builder.add("customer_tag_strip",
                padded(eth + field(0x8100) + field(100) + field(0x0800) + ipv4_header(54, 17)
                       + udp_header(34), 72),
                policy(strip=(tables.VLAN, False, -2, 4)))
    builder.add("service_tag_customer_tag_ipv4",
                padded(eth + field(0x88A8) + field(10) + field(0x8100) + field(20)
                       + field(0x0800) + ipv4_header(54, 17) + udp_header(34), 80))
    builder.add("service_tag_strip_inner",
                padded(eth + field(0x88A8) + field(10) + field(0x8100) + field(20)
                       + field(0x0800) + ipv4_header(54, 17) + udp_header(34), 80),
                policy(strip=(tables.VLAN, True, -2, 4)))
    builder.add("service_tag_ipv4",
                padded(eth + field(0x88A8) + field(10) + field(0x0800) + ipv4_header(58, 6)
                       + tcp_header(), 80))
    builder.add("customer_tag_service_tag_ipv6",
                padded(eth + field(0x8100) + field(10) + field(0x88A8) + field(20)
                       + field(0x86DD) + ipv6_header(8, 17) + udp_header(8), 96))
    builder.add("one_tag_ipv4_udp_64_bytes",
                padded(eth + field(0x8100) + field(100) + field(0x0800) + ipv4_header(42, 17)
                       + udp_header(22), 64))
    builder.add("unknown_ethertype_inside_tag",
                padded(eth + field(0x8100) + field(100) + field(0x88B5), 64),
                policy(truncate_mode=after_leaf, truncate_length=50))
    builder.add("unknown_ethertype", padded(eth + field(0x88B5), 64),
                policy(truncate_mode=after_leaf, truncate_length=50))
    builder.add("mac_control_is_not_a_tag",
                padded(eth + field(0x8808) + field(1) + field(0x0800) + ipv4_header(46, 17), 64))
    builder.add("mpls_ipv4_udp",
                padded(eth + field(0x8847) + mpls_label(1000, 0) + mpls_label(2000, 1)
                       + ipv4_header(74, 17) + udp_header(54), 96))
    builder.add("mpls_strip_without_ip",
                padded(eth + field(0x8847) + mpls_label(1000, 0) + mpls_label(2000, 1)
                       + bytes(4), 64),
                policy(strip=(tables.MPLS, False, 0, 4)))

    vxlan_frame = padded(eth + field(0x0800) + ipv4_header(186, 17) + udp_header(166, port=4789)
                         + vxlan_header(7, 0x0800) + ipv4_header(136, 17) + udp_header(116), 200)
    builder.add("vxlan_four_slots_truncated", vxlan_frame,
                policy(truncate_mode=fixed, truncate_length=100))
    builder.add("vxlan_cut_inner_ipv4_checksum", vxlan_frame,
                policy(truncate_mode=fixed, truncate_length=80))
    builder.add("vxlan_inner_tag_eight_records",
                padded(eth + field(0x0800) + ipv4_header(186, 17) + udp_header(166, port=4789)
                       + vxlan_header(7, 0x8100) + field(5) + field(0x0800)
                       + ipv4_header(132, 17) + udp_header(112), 200),
                policy(truncate_mode=fixed, truncate_length=100))

    long_ipv4 = padded(eth + field(0x0800) + ipv4_header(238, 17) + udp_header(218), 256)
    builder.add("masked_source_truncated", long_ipv4,
                policy(profile=3, mask_enable=True, truncate_mode=fixed, truncate_length=96),
                tables.mask_profile([tables.mask_rule(tables.IPV4, 12, 4)]))
    builder.add("truncate_after_leaf", long_ipv4,
                policy(truncate_mode=after_leaf, truncate_length=30))
    builder.add("truncation_raised_to_64", long_ipv4,
                policy(truncate_mode=fixed, truncate_length=20))
    builder.add("truncate_mode_3_is_none", long_ipv4,
                policy(truncate_mode=3, truncate_length=64))
    builder.add("patch_wins_over_mask", long_ipv4,
                policy(profile=4, mask_enable=True, truncate_mode=fixed, truncate_length=96),
                tables.mask_profile([tables.mask_rule(tables.IPV4, 0, 20),
                                     tables.mask_rule(tables.UDP, 0, 8)]))
    builder.add("masked_length_without_truncation",
                padded(eth + field(0x0800) + ipv4_header(46, 17) + udp_header(26), 64),
                policy(profile=5, mask_enable=True),
                tables.mask_profile([tables.mask_rule(tables.IPV4, 2, 2),
                                     tables.mask_rule(tables.ETHERNET, 6, 6)]))
    builder.add("strip_into_ip_header",
                padded(eth + field(0x8100) + field(100) + field(0x0800) + ipv4_header(54, 17)
                       + udp_header(34), 72),
                policy(strip=(tables.VLAN, False, 2, 4)))
    builder.add("dropped_frame_counts_no_strip_error",
                (eth + field(0x8100) + field(100) + field(0x0800) + ipv4_header(54, 17))[:26],
                policy(strip=(tables.VLAN, False, 8, 12)))
    builder.add("ipv6_truncated",
                padded(eth + field(0x86DD) + ipv6_header(142, 17) + udp_header(142), 200),
                policy(truncate_mode=fixed, truncate_length=100))
    builder.add("ipv4_short_header_unchanged",
                padded(eth + field(0x0800) + ipv4_header(100, 17, words=4) + udp_header(84), 128),
                policy(truncate_mode=fixed, truncate_length=64))

    labels = b"".join(mpls_label(16 + index, int(index == 6)) for index in range(7))
    builder.add("ninth_header", padded(eth + field(0x8847) + labels + ipv4_header(46, 6), 128))

    deep_ipv6 = (eth + field(0x86DD) + ipv6_header(200, 17) + udp_header(200, port=4789)
                 + vxlan_header(7, 0x86DD))
    builder.add("field_past_byte_128",
                padded(deep_ipv6 + ipv6_header(100, 6) + tcp_header(), 256))
    builder.add("leaf_past_byte_127",
                padded(deep_ipv6 + ipv6_header(100, 17) + udp_header(100), 256))
    deep_tagged_ipv6 = (eth + field(0x86DD) + ipv6_header(200, 17) + udp_header(200, port=4789)
                        + vxlan_header(7, 0x8100) + field(5) + field(0x86DD))
    builder.add("header_at_128",
                padded(deep_tagged_ipv6 + ipv6_header(100, 47), 256))

    deep_ipv4 = (eth + field(0x0800) + ipv4_header(186, 17) + udp_header(166, port=4789)
                 + vxlan_header(7, 0x0800))
    builder.add("payload_leaf_at_120",
                padded(deep_ipv4 + ipv4_header(76, 47, words=14), 140))
    builder.add("ipv4_extent_past_byte_127",
                padded(deep_ipv6 + ipv4_header(160, 47, words=12), 256),
                policy(truncate_mode=fixed, truncate_length=100))
    builder.add("leaf_at_frame_end", eth + field(0x0800) + ipv4_header(20, 47, checksum=0))
    builder.add("leaf_past_frame_end",
                (eth + field(0x0800) + ipv4_header(20, 47))[:30],
                policy(truncate_mode=after_leaf, truncate_length=30))
    builder.add("short_frame", eth + field(0x0800) + ipv4_header(46, 17) + udp_header(26)[:6])

    # fixed-length tcp leaf that keeps a length offset, and ip in ip
    fixed_tcp = tables.state_entry(length_offset=12, length_base=20, leaf=True)
    ip_in_ip = tables.state_entry(
        key_offset=8, length_offset=0, length_mask=0x0F, length_scale=2,
        candidates=[tables.candidate(0x0011, tables.UDP, mask=0x00FF),
                    tables.candidate(0x0006, tables.TCP, mask=0x00FF),
                    tables.candidate(0x0004, tables.IPV4, mask=0x00FF)],
        default_next=tables.PAYLOAD, kind=tables.KIND_IPV4)
    builder.table_set("fixed_tcp_ip_in_ip", {tables.TCP: fixed_tcp, tables.IPV4: ip_in_ip})
    builder.add("fixed_length_leaf_at_120",
                padded(deep_ipv4 + ipv4_header(76, 6, words=14) + tcp_header(), 200))
    builder.add("third_ipv4_passed_over",
                padded(eth + field(0x0800) + ipv4_header(186, 4) + ipv4_header(166, 4)
                       + ipv4_header(146, 17) + udp_header(126), 200),
                policy(truncate_mode=fixed, truncate_length=90))
    cut_inner = bytearray(ipv4_header(86, 17, words=9, checksum=0))
    cut_inner[20:36] = bytes(range(0x81, 0x91))
    cut_inner[10:12] = field(hme_model.ipv4_checksum(bytes(cut_inner)))
    builder.add("ipv4_cut_at_truncation_point",
                padded(eth + field(0x0800) + ipv4_header(110, 4, words=6) + bytes(cut_inner)
                       + udp_header(50), 128),
                policy(truncate_mode=fixed, truncate_length=64))

    ipv4_leaf = tables.state_entry(length_mask=0x0F, length_scale=2, leaf=True,
                                   kind=tables.KIND_IPV4)
    builder.table_set("ipv4_leaf", {tables.IPV4: ipv4_leaf})
    builder.add("ipv4_header_past_frame_end", (eth + field(0x0800) + ipv4_header(40, 17))[:30])

    ethernet_loop = tables.state_entry(
        key_offset=12, length_base=14, loop=(12, 0x88A8, 0xFFFF),
        candidates=[tables.candidate(0x0800, tables.IPV4)], default_next=tables.UNKNOWN)
    builder.table_set("loop_next_zero", {tables.ETHERNET: ethernet_loop})
    builder.add("loop_on_the_same_state",
                padded(eth + field(0x88A8) + eth + field(0x0800) + ipv4_header(46, 17)
                       + udp_header(26), 96))


def directed_fill(builder):
    policy = tables.policy_entry
    rule = tables.mask_rule
    profile = tables.mask_profile
    fixed = tables.TRUNCATE_FIXED
    eth = mac_header(b"\x02\x00\x00\x00\x00\x02")

    builder.table_set("fill")
    plain = padded(eth + field(0x0800) + ipv4_header(82, 17) + udp_header(62), 96)
    for fill in (0x00, 0xFF, 0x5A):
        builder.add("fill_%02x_mac_and_payload" % fill, plain,
                    policy(profile=1, mask_enable=True, fill=fill),
                    profile([rule(tables.ETHERNET, 6, 6), rule(tables.PAYLOAD, 3, 9)]))
    builder.add("fill_across_beats",
                padded(eth + field(0x0800) + ipv4_header(186, 17) + udp_header(166), 200),
                policy(profile=2, mask_enable=True, fill=0xC3),
                profile([rule(tables.PAYLOAD, 10, 150)]))
    builder.add("fill_stops_at_frame_end", plain[:70],
                policy(profile=3, mask_enable=True, fill=0xFF),
                profile([rule(tables.PAYLOAD, 0, 255)]))
    long_ipv4 = padded(eth + field(0x0800) + ipv4_header(238, 17) + udp_header(218), 256)
    builder.add("fill_stops_at_truncation_point", long_ipv4,
                policy(profile=4, mask_enable=True, fill=0xA5, truncate_mode=fixed,
                       truncate_length=100),
                profile([rule(tables.PAYLOAD, 0, 255)]))
    builder.add("fill_ipv4_checksum", plain,
                policy(profile=5, mask_enable=True, fill=0x5A),
                profile([rule(tables.IPV4, 8, 1), rule(tables.IPV4, 12, 4),
                         rule(tables.IPV4, 19, 1)]))
    builder.add("fill_patch_wins", long_ipv4,
                policy(profile=6, mask_enable=True, fill=0x5A, truncate_mode=fixed,
                       truncate_length=96),
                profile([rule(tables.IPV4, 0, 20), rule(tables.UDP, 0, 8)]))
    builder.add("fill_unchanged_length", plain,
                policy(profile=7, mask_enable=True, fill=0x5A),
                profile([rule(tables.IPV4, 2, 2), rule(tables.UDP, 4, 4)]))
    builder.add("fill_length_left_by_truncation",
                padded(eth + field(0x0800) + ipv4_header(46, 17) + udp_header(26), 256),
                policy(profile=8, mask_enable=True, fill=0x3C, truncate_mode=fixed,
                       truncate_length=96),
                profile([rule(tables.IPV4, 0, 4), rule(tables.UDP, 4, 4)]))
    builder.add("fill_ipv4_options_across_beats",
                padded(eth + field(0x0800) + ipv4_header(200, 17, words=15) + udp_header(140),
                       220),
                policy(profile=9, mask_enable=True, fill=0x96, truncate_mode=fixed,
                       truncate_length=120),
                profile([rule(tables.IPV4, 12, 4), rule(tables.IPV4, 40, 30)]))
    builder.add("fill_odd_header_after_strip",
                padded(eth + field(0x8100) + field(100) + field(0x0800) + ipv4_header(54, 17)
                       + udp_header(34), 80),
                policy(profile=10, mask_enable=True, fill=0x81,
                       strip=(tables.VLAN, False, 0, 3)),
                profile([rule(tables.VLAN, 0, 6), rule(tables.IPV4, 12, 3)]))
    vxlan_frame = padded(eth + field(0x0800) + ipv4_header(186, 17) + udp_header(166, port=4789)
                         + vxlan_header(7, 0x0800) + ipv4_header(136, 17) + udp_header(116), 200)
    builder.add("fill_vxlan_two_checksums", vxlan_frame,
                policy(profile=11, mask_enable=True, fill=0xE7, truncate_mode=fixed,
                       truncate_length=100),
                profile([rule(tables.IPV4, 12, 8), rule(tables.IPV4, 12, 8, last=True),
                         rule(tables.UDP, 4, 4, last=True)]))
    # every summed word of the header is 0xFFFF, whose end-around sum is 0xFFFF and checksum 0x0000
    builder.add("fill_ff_whole_ipv4_header", plain,
                policy(profile=13, mask_enable=True, fill=0xFF),
                profile([rule(tables.IPV4, 0, 20)]))
    builder.add("fill_ipv6_udp_checksum",
                padded(eth + field(0x86DD) + ipv6_header(142, 17) + udp_header(142), 200),
                policy(profile=12, mask_enable=True, fill=0x24, truncate_mode=fixed,
                       truncate_length=100),
                profile([rule(tables.IPV6, 4, 2), rule(tables.UDP, 4, 4)]))


def random_headers(source):
    layers = ["ethernet"]
    follows = {
        "ethernet": ["ipv4", "ipv4", "ipv6", "mpls", "vlan", "service_vlan", "unknown"],
        "vlan": ["ipv4", "ipv6", "mpls", "vlan", "service_vlan", "unknown"],
        "service_vlan": ["ipv4", "ipv6", "mpls", "vlan", "unknown"],
        "mpls": ["mpls", "ipv4", "ipv6", "unknown"],
        "ipv4": ["udp", "udp", "tcp", "unknown"],
        "ipv6": ["udp", "tcp", "unknown"],
        "udp": ["vxlan", "vxlan", "unknown"],
        "vxlan": ["ipv4", "ipv6", "mpls", "vlan", "service_vlan", "unknown"],
    }
    while layers[-1] in follows and len(layers) < 11:
        layers.append(source.choice(follows[layers[-1]]))
    return layers


def random_frame(source):
    layers = random_headers(source)
    length = source.randint(40, 320)
    data = bytearray()
    for index, layer in enumerate(layers):
        following = layers[index + 1] if index + 1 < len(layers) else None
        remaining = max(length - 4 - len(data), 0)
        total = remaining if source.random() < 0.7 else source.randint(0, 400)
        if layer == "ethernet" or layer == "vxlan":
            types = {"ipv4": 0x0800, "ipv6": 0x86DD, "mpls": 0x8847, "vlan": 0x8100,
                     "service_vlan": 0x88A8}
            ethertype = types.get(following, source.choice(UNKNOWN_ETHERTYPES))
            if layer == "vxlan":
                data += vxlan_header(source.randint(0, 0xFFFFFF), ethertype)
            else:
                data += mac_header(bytes(source.randint(0, 255) for _ in range(6)))
                data += field(ethertype)
        elif layer in ("vlan", "service_vlan"):
            types = {"ipv4": 0x0800, "ipv6": 0x86DD, "mpls": 0x8847, "vlan": 0x8100,
                     "service_vlan": 0x88A8}
            ethertype = types.get(following, source.choice(UNKNOWN_ETHERTYPES))
            data += field(source.randint(0, 0xFFFF)) + field(ethertype)
        elif layer == "mpls":
            data += mpls_label(source.randint(16, 0xFFFFF), int(following != "mpls"))
            if following == "unknown":
                data += bytes([source.choice([0x00, 0x10, 0x50, 0xF0])])
        elif layer == "ipv4":
            protocol = {"udp": 17, "tcp": 6}.get(following, source.choice([1, 47, 50, 132]))
            words = source.choice([5, 5, 5, 6, 8, 15])
            checksum = None if source.random() < 0.7 else source.randint(0, 0xFFFF)
            data += ipv4_header(total, protocol, words=words, checksum=checksum)
        elif layer == "ipv6":
            protocol = {"udp": 17, "tcp": 6}.get(following, source.choice([58, 59, 50]))
            data += ipv6_header(max(total - 40, 0) if total == remaining else total, protocol)
        elif layer == "udp":
            port = 4789 if following == "vxlan" else source.choice([53, 123, 2152, 4790])
            data += udp_header(total, port=port, checksum=source.randint(0, 0xFFFF))
        elif layer == "tcp":
            data += tcp_header()
    data += bytes(source.randint(0, 255) for _ in range(max(length - len(data), 0)))
    return bytes(data[:length])


def random_policy(source, frame_states, profile, fill):
    states = list(range(len(tables.STATE_NAMES)))
    strip = None
    if source.random() < 0.4:
        strip = (source.choice(frame_states + states), source.random() < 0.5,
                 source.randint(-8, 8), source.randint(0, 12))
    word = tables.policy_entry(
        profile=profile, mask_enable=source.random() < 0.6, strip=strip,
        truncate_mode=source.randint(0, 3), truncate_length=source.randint(0, 220))
    # reserved bits have no function, and the draw covers FILL so that both files share it
    word |= source.randint(0, (1 << 25) - 1) << 39
    if not fill:
        word &= ~(0xFF << 56)
    rules = []
    for _ in range(source.randint(0, 8)):
        rules.append(tables.mask_rule(source.choice(frame_states + states),
                                      source.randint(0, 60), source.randint(0, 40),
                                      last=source.random() < 0.5))
    profile_word = tables.mask_profile(rules)
    for index in range(len(rules)):
        profile_word |= source.randint(0, 255) << (32 * index + 24)
    return word, profile_word


def random_cases(builder, source, count, fill):
    builder.table_set("random")
    current = builder.sets[-1]

    # reserved bits have no function
    for index, word in enumerate(current["states"]):
        if word:
            current["states"][index] = word | source.randint(0, (1 << 16) - 1) << 240
    graph = hme_model.Tables(current["states"], tables.empty_policies(), tables.empty_profiles())
    for _ in range(count):
        frame = random_frame(source)
        states = [record.state for record in hme_model.parse(frame, graph.states).records]
        number = len(builder.frames)
        policy_number = len(current["frames"]) + 1
        profile_number = policy_number % 64
        policy, profile = random_policy(source, states, profile_number, fill)
        current["policies"][policy_number] = policy
        current["profiles"][profile_number] = profile
        entry = (number, "random", policy_number, frame)
        current["frames"].append(entry)
        builder.frames.append(entry)


def outcome_lines(number, outcome):
    result = outcome.parse
    records = " ".join("%d:%d:%d" % (record.state, record.offset, record.kind)
                       for record in result.records)
    if result.complete:
        lines = ["parse %d complete %d %s" % (number, result.leaf_end, records)]
    else:
        lines = ["parse %d incomplete - %s" % (number, records)]
        lines.append("expect %d dropped parse" % number)
        return lines
    strip = "%d+%d" % outcome.strip if outcome.strip else "-"
    truncation = "%d" % outcome.truncation if outcome.truncated else "-"
    lines.append("edit %d %s %s" % (number, strip, truncation))
    lines.append("expect %d sent %d %d %s" % (number, int(outcome.strip_error),
                                                len(outcome.frame), outcome.frame.hex()))
    return lines


def generate(seed, count, fill=False):
    builder = Builder()
    directed(builder)
    if fill:
        directed_fill(builder)
    if count < len(builder.frames):
        raise ValueError("count %d is below the %d directed frames" % (count, len(builder.frames)))
    random_cases(builder, random.Random(seed), count - len(builder.frames), fill)

    lines = ["vectors %d %d%s" % (seed, count, " fill" if fill else "")]
    counters = hme_model.Counters()
    for table_set in builder.sets:
        if not table_set["frames"]:
            continue
        lines.append("tables %s" % table_set["name"])
        for index, word in enumerate(table_set["states"]):
            if word:
                lines.append("state %d %064x" % (index, word))
        for index, word in sorted(table_set["policies"].items()):
            if word:
                lines.append("policy %d %016x" % (index, word))
        for index, word in sorted(table_set["profiles"].items()):
            if word:
                lines.append("profile %d %064x" % (index, word))

        policies = tables.empty_policies()
        profiles = tables.empty_profiles()
        for index, word in table_set["policies"].items():
            policies[index] = word
        for index, word in table_set["profiles"].items():
            profiles[index] = word
        model_tables = hme_model.Tables(table_set["states"], policies, profiles)
        for number, name, policy_number, frame in table_set["frames"]:
            lines.append("frame %d %s %d %d %s" % (number, name, policy_number, len(frame),
                                                   frame.hex()))
            outcome = hme_model.process(frame, policy_number, model_tables)
            counters.add(outcome)
            lines += outcome_lines(number, outcome)
    lines.append("counters %d %d %d %d" % (counters.rx_frames, counters.tx_frames,
                                           counters.drop_parse, counters.strip_errors))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=FORMAT,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=57, help="frames in all, directed first")
    parser.add_argument("--fill", action="store_true", help="draw FILL bytes and add the fill frames")
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
        "tests", "cases", "model_vectors.txt"))
    arguments = parser.parse_args()
    text = generate(arguments.seed, arguments.count, arguments.fill)
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
