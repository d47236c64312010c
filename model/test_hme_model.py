import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hme_model
import tables
import vectors

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MAC_HEADER = bytes.fromhex("020000000001" "020000000002")
SOURCE = bytes.fromhex("c0000201")
DESTINATION = bytes.fromhex("c6336407")


def ethernet(ethertype):
    return MAC_HEADER + ethertype.to_bytes(2, "big")


def vlan_tag(vlan_id, inner_ethertype):
    return vlan_id.to_bytes(2, "big") + inner_ethertype.to_bytes(2, "big")


def mpls_label(label, bottom, ttl=64):
    return (label << 12 | bottom << 8 | ttl).to_bytes(4, "big")


def ipv4(total_length, protocol, checksum, source=SOURCE, words=5):
    header = (bytes([0x40 | words, 0]) + total_length.to_bytes(2, "big")
              + bytes.fromhex("00004000") + bytes([64, protocol])
              + checksum.to_bytes(2, "big") + source + DESTINATION)
    return header + bytes(4 * words - 20)


def ipv6(payload_length, next_header):
    return (bytes.fromhex("60000000") + payload_length.to_bytes(2, "big")
            + bytes([next_header, 64]) + bytes.fromhex("20010db8" + "00" * 11 + "01")
            + bytes.fromhex("20010db8" + "00" * 11 + "02"))


def udp(length, destination_port=53, checksum=0xABCD):
    return ((1234).to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + length.to_bytes(2, "big") + checksum.to_bytes(2, "big"))


def vxlan(network):
    return bytes.fromhex("08000000") + (network << 8).to_bytes(4, "big")


def tcp():
    return bytes.fromhex("04d20050" "00000001" "00000000" "5010" "ffff" "00000000")


def padded(headers, length):
    return headers + bytes(index & 0xFF for index in range(length - len(headers)))


def make_tables(policies=None, profiles=None, states=None):
    policy_words = tables.empty_policies()
    for number, word in (policies or {}).items():
        policy_words[number] = word
    profile_words = tables.empty_profiles()
    for number, word in (profiles or {}).items():
        profile_words[number] = word
    state_words = tables.standard_graph()
    for number, word in (states or {}).items():
        state_words[number] = word
    return hme_model.Tables(state_words, policy_words, profile_words)


def record_list(outcome):
    return [(record.state, record.offset) for record in outcome.parse.records]


ETHERNET_IPV4 = [(tables.ETHERNET, 0), (tables.IPV4, 14)]

# inner ipv4 at 64 with 56 bytes of options, so the next header starts at 120
DEEP_HEADERS = (ethernet(0x0800) + ipv4(186, 17, 0) + udp(166, destination_port=4789)
                + vxlan(7) + ethernet(0x0800))


# ipv4 that also matches ip in ip
IP_IN_IP = tables.state_entry(
    key_offset=8, length_offset=0, length_mask=0x0F, length_scale=2,
    candidates=[tables.candidate(0x0011, tables.UDP, mask=0x00FF),
                tables.candidate(0x0006, tables.TCP, mask=0x00FF),
                tables.candidate(0x0004, tables.IPV4, mask=0x00FF)],
    default_next=tables.PAYLOAD, kind=tables.KIND_IPV4)


def deep_inner_ipv4(protocol):
    return ipv4(136, protocol, 0, words=14)


class ParseTest(unittest.TestCase):

    def test_plain_ipv4_udp(self):
        frame = padded(ethernet(0x0800) + ipv4(46, 17, 0x4E83) + udp(26), 64)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertEqual(record_list(outcome),
                         ETHERNET_IPV4 + [(tables.UDP, 34), (tables.PAYLOAD, 42)])
        self.assertEqual(outcome.parse.leaf_end, 42)
        self.assertEqual(outcome.frame, frame)

    def test_customer_tag_loop(self):
        headers = (ethernet(0x8100) + vlan_tag(100, 0x8100) + vlan_tag(200, 0x0800)
                   + ipv4(54, 6, 0) + tcp())
        outcome = hme_model.process(padded(headers, 80), 0, make_tables())
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.VLAN, 14), (tables.VLAN, 18),
                          (tables.IPV4, 22), (tables.TCP, 42)])
        self.assertEqual(outcome.parse.leaf_end, 62)

    def test_service_tag_takes_loop_next(self):
        headers = (ethernet(0x88A8) + vlan_tag(100, 0x8100) + vlan_tag(200, 0x0800)
                   + ipv4(54, 17, 0) + udp(34))
        outcome = hme_model.process(padded(headers, 80), 0, make_tables())
        self.assertTrue(outcome.parse.complete)
        self.assertEqual(record_list(outcome)[:4],
                         [(tables.ETHERNET, 0), (tables.VLAN, 14), (tables.VLAN, 18),
                          (tables.IPV4, 22)])
        self.assertEqual(record_list(outcome)[4:], [(tables.UDP, 42), (tables.PAYLOAD, 50)])

    def test_service_tag_then_ipv4(self):
        headers = ethernet(0x88A8) + vlan_tag(100, 0x0800) + ipv4(46, 6, 0) + tcp()
        outcome = hme_model.process(padded(headers, 80), 0, make_tables())
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.VLAN, 14), (tables.IPV4, 18),
                          (tables.TCP, 38)])

    def test_service_tag_inside_customer_tag(self):
        headers = (ethernet(0x8100) + vlan_tag(100, 0x88A8) + vlan_tag(200, 0x86DD)
                   + ipv6(8, 17) + udp(8))
        outcome = hme_model.process(padded(headers, 96), 0, make_tables())
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.VLAN, 14), (tables.VLAN, 18),
                          (tables.IPV6, 22), (tables.UDP, 62), (tables.PAYLOAD, 70)])

    def test_one_tag_64_bytes_within_envelope(self):
        headers = ethernet(0x8100) + vlan_tag(100, 0x0800) + ipv4(42, 17, 0) + udp(22)
        outcome = hme_model.process(padded(headers, 64), 0, make_tables())
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.VLAN, 14), (tables.IPV4, 18),
                          (tables.UDP, 38), (tables.PAYLOAD, 46)])

    def test_loop_next_zero_keeps_the_state(self):
        ethernet_loop = tables.state_entry(
            key_offset=12, length_base=14, loop=(12, 0x88A8, 0xFFFF),
            candidates=[tables.candidate(0x0800, tables.IPV4)], default_next=tables.UNKNOWN)
        headers = ethernet(0x88A8) + ethernet(0x0800) + ipv4(46, 6, 0) + tcp()
        outcome = hme_model.process(padded(headers, 96), 0,
                                    make_tables(states={tables.ETHERNET: ethernet_loop}))
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.ETHERNET, 14), (tables.IPV4, 28),
                          (tables.TCP, 48)])

    def test_loop_next_leaves_the_loop_field_unmatched(self):
        headers = ethernet(0x88A8) + vlan_tag(100, 0x88A8) + vlan_tag(200, 0x0800)
        outcome = hme_model.process(padded(headers + ipv4(46, 6, 0) + tcp(), 96), 0,
                                    make_tables())
        self.assertEqual(record_list(outcome)[:4],
                         [(tables.ETHERNET, 0), (tables.VLAN, 14), (tables.VLAN, 18),
                          (tables.IPV4, 22)])

    def test_unknown_ethertype_reaches_unknown_leaf(self):
        frame = padded(ethernet(0x88B5) + ipv4(46, 17, 0), 64)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertEqual(record_list(outcome), [(tables.ETHERNET, 0), (tables.UNKNOWN, 14)])
        self.assertEqual(outcome.parse.leaf_end, 14)
        self.assertEqual(outcome.frame, frame)

    def test_unknown_ethertype_inside_tag(self):
        frame = padded(ethernet(0x8100) + vlan_tag(100, 0x88B5), 64)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.VLAN, 14), (tables.UNKNOWN, 18)])

    def test_mac_control_is_not_a_tag(self):
        frame = padded(ethernet(0x8808) + vlan_tag(1, 0x0800) + ipv4(46, 17, 0), 64)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertEqual(outcome.parse.records[-1].state, tables.UNKNOWN)

    def test_mpls_stack(self):
        headers = (ethernet(0x8847) + mpls_label(1000, 0) + mpls_label(2000, 1)
                   + ipv4(46, 17, 0) + udp(26))
        outcome = hme_model.process(padded(headers, 96), 0, make_tables())
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.MPLS, 14), (tables.MPLS, 18),
                          (tables.IPV4, 22), (tables.UDP, 42), (tables.PAYLOAD, 50)])

    def test_ninth_header_is_incomplete(self):
        labels = b"".join(mpls_label(16 + index, int(index == 6)) for index in range(7))
        frame = padded(ethernet(0x8847) + labels + ipv4(46, 6, 0) + tcp(), 128)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertIsNone(outcome.frame)
        self.assertEqual(outcome.drop, hme_model.DROP_PARSE)
        self.assertEqual(len(outcome.parse.records), 8)

    def test_vxlan_with_two_udp_headers_fits_eight_records(self):
        headers = (ethernet(0x0800) + ipv4(100, 17, 0) + udp(80, destination_port=4789)
                   + vxlan(7) + ethernet(0x0800) + ipv4(50, 17, 0) + udp(30))
        outcome = hme_model.process(padded(headers, 128), 0, make_tables())
        self.assertEqual(record_list(outcome),
                         ETHERNET_IPV4 + [(tables.UDP, 34), (tables.VXLAN, 42),
                                          (tables.IPV4, 64), (tables.UDP, 84),
                                          (tables.PAYLOAD, 92)])

    def test_vxlan_with_inner_tag_fits_eight_records(self):
        headers = (ethernet(0x0800) + ipv4(104, 17, 0) + udp(84, destination_port=4789)
                   + vxlan(7) + ethernet(0x8100) + vlan_tag(5, 0x0800) + ipv4(50, 17, 0)
                   + udp(30))
        outcome = hme_model.process(padded(headers, 128), 0, make_tables())
        self.assertEqual(record_list(outcome),
                         ETHERNET_IPV4 + [(tables.UDP, 34), (tables.VXLAN, 42),
                                          (tables.VLAN, 64), (tables.IPV4, 68),
                                          (tables.UDP, 88), (tables.PAYLOAD, 96)])

    def test_field_past_byte_128_is_incomplete(self):
        headers = (ethernet(0x86DD) + ipv6(200, 17) + udp(200, destination_port=4789)
                   + vxlan(7) + ethernet(0x86DD) + ipv6(100, 6) + tcp())
        outcome = hme_model.process(padded(headers, 256), 0, make_tables())
        self.assertEqual(outcome.drop, hme_model.DROP_PARSE)
        self.assertEqual(outcome.parse.records[-1].offset, 84)

    def test_leaf_past_byte_127_is_incomplete(self):
        headers = (ethernet(0x86DD) + ipv6(200, 17) + udp(200, destination_port=4789)
                   + vxlan(7) + ethernet(0x86DD) + ipv6(100, 17) + udp(100))
        outcome = hme_model.process(padded(headers, 256), 0, make_tables())
        self.assertEqual(outcome.drop, hme_model.DROP_PARSE)
        self.assertEqual(record_list(outcome)[-1], (tables.UDP, 124))

    def test_header_at_128_is_incomplete(self):
        headers = (ethernet(0x86DD) + ipv6(200, 17) + udp(200, destination_port=4789)
                   + vxlan(7) + ethernet(0x8100) + vlan_tag(5, 0x86DD) + ipv6(100, 47))
        outcome = hme_model.process(padded(headers, 256), 0, make_tables())
        self.assertEqual(outcome.drop, hme_model.DROP_PARSE)
        self.assertEqual(record_list(outcome)[-1], (tables.IPV6, 88))
        self.assertEqual(len(headers), 128)

    def test_fixed_length_leaf_at_120_is_complete(self):
        fixed_tcp = tables.state_entry(length_offset=12, length_base=20, leaf=True)
        frame = padded(DEEP_HEADERS + deep_inner_ipv4(6) + tcp(), 200)
        outcome = hme_model.process(frame, 0, make_tables(states={tables.TCP: fixed_tcp}))
        self.assertTrue(outcome.parse.complete)
        self.assertEqual(record_list(outcome)[-1], (tables.TCP, 120))
        self.assertEqual(outcome.parse.leaf_end, 140)
        self.assertEqual(hme_model.ipv4_checksum(outcome.frame[64:120]), 0)

    def test_leaf_at_120_reading_its_length_is_incomplete(self):
        frame = padded(DEEP_HEADERS + deep_inner_ipv4(6) + tcp(), 200)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertEqual(outcome.drop, hme_model.DROP_PARSE)

    def test_payload_leaf_at_120(self):
        frame = padded(DEEP_HEADERS + deep_inner_ipv4(47), 140)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertEqual(record_list(outcome)[-1], (tables.PAYLOAD, 120))

    def test_fixed_length_leaf_at_the_frame_end(self):
        frame = ethernet(0x0800) + ipv4(20, 47, 0)
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertEqual(record_list(outcome)[-1], (tables.PAYLOAD, 34))
        self.assertEqual(len(frame), 34)
        self.assertEqual(hme_model.ipv4_checksum(outcome.frame[14:34]), 0)

    def test_fixed_length_leaf_past_the_frame_end(self):
        frame = (ethernet(0x0800) + ipv4(20, 47, 0))[:30]
        outcome = hme_model.process(frame, 0, make_tables())
        self.assertTrue(outcome.parse.complete)
        self.assertEqual(record_list(outcome)[-1], (tables.PAYLOAD, 34))
        self.assertEqual(outcome.parse.leaf_end, 34)


class CounterTest(unittest.TestCase):

    def test_dropped_frame_counts_no_strip_error(self):
        headers = ethernet(0x8100) + vlan_tag(100, 0x0800) + ipv4(46, 17, 0x4E83)
        policy = tables.policy_entry(strip=(tables.VLAN, False, 8, 12))
        graph = make_tables({4: policy})
        counters = hme_model.Counters()
        dropped = hme_model.process(headers[:26], 4, graph)
        counters.add(dropped)
        self.assertEqual(dropped.drop, hme_model.DROP_PARSE)
        self.assertEqual(record_list(dropped), [(tables.ETHERNET, 0), (tables.VLAN, 14)])
        self.assertEqual((counters.rx_frames, counters.tx_frames, counters.drop_parse,
                          counters.strip_errors), (1, 0, 1, 0))
        counters.add(hme_model.process(padded(headers + udp(26), 72), 4, graph))
        self.assertEqual((counters.rx_frames, counters.tx_frames, counters.drop_parse,
                          counters.strip_errors), (2, 1, 1, 1))


class EditTest(unittest.TestCase):

    def test_ipv6_truncated(self):
        headers = ethernet(0x86DD) + ipv6(142, 17) + udp(142)
        frame = padded(headers, 200)
        policy = tables.policy_entry(truncate_mode=tables.TRUNCATE_FIXED, truncate_length=100)
        outcome = hme_model.process(frame, 7, make_tables({7: policy}))
        self.assertEqual(len(outcome.frame), 100)
        self.assertEqual(outcome.frame[18:20], (42).to_bytes(2, "big"))
        self.assertEqual(outcome.frame[58:60], (42).to_bytes(2, "big"))
        self.assertEqual(outcome.frame[60:62], bytes.fromhex("abcd"))
        expected = bytearray(frame[:100])
        expected[18:20] = (42).to_bytes(2, "big")
        expected[58:60] = (42).to_bytes(2, "big")
        self.assertEqual(outcome.frame, bytes(expected))

    def test_truncated_ipv4_udp(self):
        frame = padded(ethernet(0x0800) + ipv4(238, 17, 0x4DC3) + udp(218), 256)
        policy = tables.policy_entry(truncate_mode=tables.TRUNCATE_FIXED, truncate_length=96)
        outcome = hme_model.process(frame, 1, make_tables({1: policy}))
        expected = bytearray(frame[:96])
        expected[16:18] = (78).to_bytes(2, "big")
        expected[24:26] = bytes.fromhex("4e63")
        expected[38:40] = (58).to_bytes(2, "big")
        expected[40:42] = bytes(2)
        self.assertTrue(outcome.truncated)
        self.assertEqual(outcome.frame, bytes(expected))

    def test_truncation_after_leaf(self):
        frame = padded(ethernet(0x0800) + ipv4(238, 17, 0x4DC3) + udp(218), 256)
        policy = tables.policy_entry(truncate_mode=tables.TRUNCATE_AFTER_LEAF,
                                     truncate_length=30)
        outcome = hme_model.process(frame, 2, make_tables({2: policy}))
        self.assertEqual(outcome.truncation, 72)
        self.assertEqual(len(outcome.frame), 72)
        self.assertEqual(outcome.frame[16:18], (54).to_bytes(2, "big"))

    def test_short_truncation_point_is_raised_to_64(self):
        frame = padded(ethernet(0x0800) + ipv4(238, 17, 0x4DC3) + udp(218), 256)
        policy = tables.policy_entry(truncate_mode=tables.TRUNCATE_FIXED, truncate_length=20)
        outcome = hme_model.process(frame, 2, make_tables({2: policy}))
        self.assertEqual(len(outcome.frame), 64)

    def test_masked_source_address(self):
        frame = padded(ethernet(0x0800) + ipv4(46, 17, 0x4E83) + udp(26), 64)
        policy = tables.policy_entry(profile=3, mask_enable=True)
        profile = tables.mask_profile([tables.mask_rule(tables.IPV4, 12, 4)])
        outcome = hme_model.process(frame, 9, make_tables({9: policy}, {3: profile}))
        expected = bytearray(frame)
        expected[26:30] = bytes(4)
        expected[24:26] = bytes.fromhex("1085")
        self.assertEqual(outcome.frame, bytes(expected))

    def test_patch_wins_over_mask(self):
        frame = padded(ethernet(0x0800) + ipv4(238, 17, 0x4DC3) + udp(218), 256)
        policy = tables.policy_entry(profile=4, mask_enable=True,
                                     truncate_mode=tables.TRUNCATE_FIXED, truncate_length=96)
        profile = tables.mask_profile([tables.mask_rule(tables.IPV4, 0, 20)])
        outcome = hme_model.process(frame, 9, make_tables({9: policy}, {4: profile}))
        header = outcome.frame[14:34]
        self.assertEqual(header[2:4], (78).to_bytes(2, "big"))
        self.assertEqual(header[10:12], bytes.fromhex("ffb1"))
        self.assertEqual(header[:2] + header[4:10] + header[12:], bytes(16))

    def test_strip_customer_tag(self):
        headers = ethernet(0x8100) + vlan_tag(100, 0x0800) + ipv4(46, 17, 0x4E83) + udp(26)
        frame = padded(headers, 68 + 4)
        policy = tables.policy_entry(strip=(tables.VLAN, False, -2, 4))
        outcome = hme_model.process(frame, 4, make_tables({4: policy}))
        self.assertFalse(outcome.strip_error)
        self.assertEqual(outcome.frame, frame[:12] + frame[16:])
        self.assertEqual(outcome.frame[12:14], bytes.fromhex("0800"))

    def test_strip_inner_tag_of_two(self):
        headers = (ethernet(0x88A8) + vlan_tag(100, 0x8100) + vlan_tag(200, 0x0800)
                   + ipv4(46, 17, 0x4E83) + udp(26))
        frame = padded(headers, 80)
        policy = tables.policy_entry(strip=(tables.VLAN, True, -2, 4))
        outcome = hme_model.process(frame, 4, make_tables({4: policy}))
        self.assertEqual(outcome.strip, (16, 4))
        self.assertEqual(outcome.frame, frame[:16] + frame[20:])
        self.assertEqual(outcome.frame[12:18], bytes.fromhex("88a8" "0064" "0800"))

    def test_strip_into_ip_header_is_an_error(self):
        headers = ethernet(0x8100) + vlan_tag(100, 0x0800) + ipv4(46, 17, 0x4E83) + udp(26)
        frame = padded(headers, 72)
        policy = tables.policy_entry(strip=(tables.VLAN, False, 2, 4))
        outcome = hme_model.process(frame, 4, make_tables({4: policy}))
        self.assertTrue(outcome.strip_error)
        self.assertEqual(outcome.frame, frame)

    def test_strip_without_ip_record(self):
        headers = ethernet(0x8847) + mpls_label(1000, 0) + mpls_label(2000, 1)
        frame = padded(headers, 64)
        policy = tables.policy_entry(strip=(tables.MPLS, False, 0, 4))
        outcome = hme_model.process(frame, 4, make_tables({4: policy}))
        self.assertFalse(outcome.strip_error)
        self.assertEqual(outcome.frame, frame[:14] + frame[18:])

    def test_cut_ipv4_header_checksum_covers_whole_header(self):
        headers = (ethernet(0x0800) + ipv4(186, 17, 0) + udp(166, destination_port=4789)
                   + vxlan(7) + ethernet(0x0800) + ipv4(136, 17, 0) + udp(116))
        frame = padded(headers, 200)
        policy = tables.policy_entry(truncate_mode=tables.TRUNCATE_FIXED, truncate_length=80)
        outcome = hme_model.process(frame, 3, make_tables({3: policy}))
        self.assertEqual(len(outcome.frame), 80)
        inner = frame[64:80] + bytes(4)
        self.assertEqual(outcome.frame[74:76],
                         hme_model.ipv4_checksum(inner).to_bytes(2, "big"))

    def test_cut_ipv4_header_counts_bytes_past_truncation_as_zero(self):
        options = bytes(range(0x81, 0x91))
        inner = ipv4(86, 17, 0, words=9)[:20] + options
        headers = (ethernet(0x0800) + ipv4(110, 4, 0, words=6) + inner + udp(50))
        frame = padded(headers, 128)
        policy = tables.policy_entry(truncate_mode=tables.TRUNCATE_FIXED, truncate_length=64)
        outcome = hme_model.process(frame, 6, make_tables({6: policy},
                                                          states={tables.IPV4: IP_IN_IP}))
        self.assertEqual(record_list(outcome),
                         [(tables.ETHERNET, 0), (tables.IPV4, 14), (tables.IPV4, 38),
                          (tables.UDP, 74), (tables.PAYLOAD, 82)])
        self.assertEqual(len(outcome.frame), 64)

        # the inner length is not written, because 64 - 4 - 38 is below its extent
        self.assertEqual(outcome.frame[40:42], (86).to_bytes(2, "big"))
        output_part = frame[38:48] + bytes(2) + frame[50:64]
        self.assertEqual(outcome.frame[48:50],
                         hme_model.ipv4_checksum(output_part + bytes(10)).to_bytes(2, "big"))
        self.assertNotEqual(hme_model.ipv4_checksum(output_part + bytes(10)),
                            hme_model.ipv4_checksum(output_part + frame[64:74]))

        self.assertEqual(outcome.frame[16:18], (46).to_bytes(2, "big"))
        self.assertEqual(hme_model.ipv4_checksum(outcome.frame[14:38]), 0)

    def test_ipv4_header_past_frame_end_counts_zero(self):
        ipv4_leaf = tables.state_entry(length_mask=0x0F, length_scale=2, leaf=True,
                                       kind=tables.KIND_IPV4)
        frame = ethernet(0x0800) + ipv4(40, 17, 0)[:16]
        outcome = hme_model.process(frame, 0,
                                    make_tables(states={tables.IPV4: ipv4_leaf}))
        header = bytearray(frame[14:30] + bytes(4))
        self.assertEqual(outcome.frame[24:26],
                         hme_model.ipv4_checksum(bytes(header)).to_bytes(2, "big"))
        self.assertEqual(len(outcome.frame), 30)


class FillTest(unittest.TestCase):

    PLAIN = padded(ethernet(0x0800) + ipv4(82, 17, 0x4E5F) + udp(62), 96)
    LONG = padded(ethernet(0x0800) + ipv4(238, 17, 0x4DC3) + udp(218), 256)

    def process(self, frame, fill, rules, **policy_fields):
        policy = tables.policy_entry(profile=2, mask_enable=True, fill=fill, **policy_fields)
        profile = tables.mask_profile(rules)
        return hme_model.process(frame, 11, make_tables({11: policy}, {2: profile}))

    def test_plain_frame_checksum(self):
        self.assertEqual(hme_model.ipv4_checksum(self.PLAIN[14:34]), 0)

    def test_masked_bytes_take_fill(self):
        rules = [tables.mask_rule(tables.ETHERNET, 6, 6), tables.mask_rule(tables.PAYLOAD, 3, 9)]
        for fill in (0x00, 0xFF, 0x5A):
            with self.subTest(fill=fill):
                outcome = self.process(self.PLAIN, fill, rules)
                expected = bytearray(self.PLAIN)
                expected[6:12] = bytes([fill]) * 6
                expected[45:54] = bytes([fill]) * 9
                self.assertEqual(outcome.frame, bytes(expected))

    def test_fill_zero_is_the_frozen_behaviour(self):
        rules = [tables.mask_rule(tables.IPV4, 12, 4)]
        policy = tables.policy_entry(profile=2, mask_enable=True) | ((1 << 17) - 1) << 39
        profile = tables.mask_profile(rules)
        reserved = hme_model.process(self.PLAIN, 11, make_tables({11: policy}, {2: profile}))
        self.assertEqual(reserved.frame, self.process(self.PLAIN, 0, rules).frame)
        self.assertEqual(reserved.frame[26:30], bytes(4))

    def test_fill_without_mask_enable_changes_nothing(self):
        policy = tables.policy_entry(profile=2, fill=0xFF)
        profile = tables.mask_profile([tables.mask_rule(tables.IPV4, 0, 20)])
        outcome = hme_model.process(self.PLAIN, 11, make_tables({11: policy}, {2: profile}))
        self.assertEqual(outcome.frame, self.PLAIN)

    def test_fill_ends_with_the_frame(self):
        rules = [tables.mask_rule(tables.PAYLOAD, 0, 255)]
        outcome = self.process(self.PLAIN[:70], 0xFF, rules)
        self.assertEqual(outcome.frame, self.PLAIN[:42] + bytes([0xFF]) * 28)

    def test_fill_ends_at_the_truncation_point(self):
        rules = [tables.mask_rule(tables.PAYLOAD, 0, 255)]
        outcome = self.process(self.LONG, 0x5A, rules,
                               truncate_mode=tables.TRUNCATE_FIXED, truncate_length=96)
        self.assertTrue(outcome.truncated)
        self.assertEqual(len(outcome.frame), 96)
        self.assertEqual(outcome.frame[42:], bytes([0x5A]) * 54)

    def test_ipv4_checksum_over_filled_bytes(self):
        rules = [tables.mask_rule(tables.IPV4, 8, 1), tables.mask_rule(tables.IPV4, 12, 4),
                 tables.mask_rule(tables.IPV4, 19, 1)]
        outcome = self.process(self.PLAIN, 0x5A, rules)
        header = bytearray(self.PLAIN[14:34])
        header[8] = 0x5A
        header[12:16] = bytes([0x5A]) * 4
        header[19] = 0x5A
        header[10:12] = bytes(2)
        header[10:12] = hme_model.ipv4_checksum(bytes(header)).to_bytes(2, "big")
        self.assertEqual(outcome.frame[14:34], bytes(header))
        self.assertEqual(outcome.frame[24:26], bytes.fromhex("4159"))
        self.assertEqual(hme_model.ipv4_checksum(outcome.frame[14:34]), 0)
        self.assertEqual(outcome.frame[34:], self.PLAIN[34:])

    def test_written_length_and_cleared_checksum_win_over_fill(self):
        rules = [tables.mask_rule(tables.IPV4, 0, 20), tables.mask_rule(tables.UDP, 0, 8)]
        outcome = self.process(self.LONG, 0x5A, rules,
                               truncate_mode=tables.TRUNCATE_FIXED, truncate_length=96)
        header = outcome.frame[14:34]
        self.assertEqual(header[2:4], (78).to_bytes(2, "big"))
        self.assertEqual(header[:2] + header[4:10] + header[12:], bytes([0x5A]) * 16)
        self.assertEqual(header[10:12], bytes.fromhex("2cdf"))
        self.assertEqual(outcome.frame[34:42], bytes([0x5A]) * 4 + (58).to_bytes(2, "big") + bytes(2))

        # a fill of 0xff is zero in ones' complement, so it leaves the checksum of a zero fill
        outcome = self.process(self.LONG, 0xFF, rules,
                               truncate_mode=tables.TRUNCATE_FIXED, truncate_length=96)
        self.assertEqual(outcome.frame[24:26], bytes.fromhex("ffb1"))

    def test_unchanged_length_inside_mask_is_filled(self):
        rules = [tables.mask_rule(tables.IPV4, 2, 2), tables.mask_rule(tables.UDP, 4, 4)]
        outcome = self.process(self.PLAIN, 0x5A, rules)
        self.assertFalse(outcome.truncated)
        self.assertEqual(outcome.frame[16:18], bytes.fromhex("5a5a"))
        self.assertEqual(outcome.frame[38:42], bytes.fromhex("5a5a5a5a"))
        self.assertEqual(hme_model.ipv4_checksum(outcome.frame[14:34]), 0)

    def test_length_left_unchanged_by_truncation_is_filled(self):
        rules = [tables.mask_rule(tables.IPV4, 0, 4), tables.mask_rule(tables.UDP, 4, 4)]
        frame = padded(ethernet(0x0800) + ipv4(46, 17, 0x4E83) + udp(26), 256)
        outcome = self.process(frame, 0x5A, rules,
                               truncate_mode=tables.TRUNCATE_FIXED, truncate_length=96)
        self.assertEqual(len(outcome.frame), 96)
        self.assertEqual(outcome.frame[14:18], bytes([0x5A]) * 4)
        self.assertEqual(outcome.frame[38:42], bytes([0x5A]) * 4)
        self.assertEqual(hme_model.ipv4_checksum(outcome.frame[14:34]), 0)

    def test_filled_bytes_in_the_strip_range_are_removed(self):
        headers = ethernet(0x8100) + vlan_tag(100, 0x0800) + ipv4(54, 17, 0x4E7B) + udp(34)
        frame = padded(headers, 72)
        policy = tables.policy_entry(profile=2, mask_enable=True, fill=0xFF,
                                     strip=(tables.VLAN, False, -2, 4))
        profile = tables.mask_profile([tables.mask_rule(tables.VLAN, 0, 4)])
        outcome = hme_model.process(frame, 11, make_tables({11: policy}, {2: profile}))
        self.assertEqual(outcome.strip, (12, 4))
        self.assertEqual(outcome.frame, frame[:12] + b"\xff\xff" + frame[18:])


class TableTest(unittest.TestCase):

    def test_state_entry_bit_positions(self):
        graph = tables.standard_graph()
        ethernet_entry = graph[tables.ETHERNET]
        self.assertEqual(ethernet_entry & 0x1F, 12)
        self.assertEqual((ethernet_entry >> 23) & 0xFF, 14)
        self.assertEqual((ethernet_entry >> 31) & 1, 1)
        self.assertEqual((ethernet_entry >> 32) & 0x1F, 12)
        self.assertEqual((ethernet_entry >> 37) & 0xFFFF, 0x88A8)
        self.assertEqual((ethernet_entry >> 53) & 0xFFFF, 0xFFFF)
        self.assertEqual((ethernet_entry >> 69) & 0xFFFF, 0x8100)
        self.assertEqual((ethernet_entry >> 101) & 0x3F, tables.VLAN)
        self.assertEqual((ethernet_entry >> 107) & 1, 1)
        self.assertEqual((ethernet_entry >> 225) & 0x3F, tables.UNKNOWN)
        self.assertEqual((ethernet_entry >> 234) & 0x3F, tables.VLAN)
        self.assertEqual(ethernet_entry >> 240, 0)
        self.assertEqual((graph[tables.VLAN] >> 234) & 0x3F, 0)
        self.assertEqual((graph[tables.TCP] >> 231) & 1, 1)
        self.assertEqual((graph[tables.IPV4] >> 232) & 3, 1)
        self.assertEqual((graph[tables.UDP] >> 232) & 3, 3)

    def test_loop_next_decoded(self):
        entry = hme_model.StateEntry(tables.standard_graph()[tables.ETHERNET] | 0xFFFF << 240)
        self.assertEqual(entry.loop_next, tables.VLAN)
        self.assertEqual((entry.loop_offset, entry.loop_value, entry.loop_mask),
                         (12, 0x88A8, 0xFFFF))

    def test_graph_file_matches_generator(self):
        with open(os.path.join(REPOSITORY, "tests", "cases", "standard_graph.hex")) as graph_file:
            lines = graph_file.read().split()
        self.assertEqual(lines, tables.hex_words(tables.standard_graph()))


class VectorsTest(unittest.TestCase):

    def setUp(self):
        if "HME_VECTORS" in os.environ:
            paths = [os.environ["HME_VECTORS"]]
        else:
            paths = [os.path.join(REPOSITORY, "tests", "cases", name)
                     for name in ("model_vectors.txt", "model_vectors_fill.txt")]
        self.texts = {}
        for path in paths:
            with open(path) as vectors_file:
                self.texts[path] = vectors_file.read()

    def test_file_matches_generator(self):
        for path, text in self.texts.items():
            with self.subTest(path=os.path.basename(path)):
                arguments = text.split("\n", 1)[0].split()
                self.assertIn(arguments[3:], ([], ["fill"]))
                self.assertEqual(text, vectors.generate(int(arguments[1]), int(arguments[2]),
                                                        arguments[3:] == ["fill"]))

    def test_frozen_file_has_no_fill(self):
        for path, text in self.texts.items():
            if text.split("\n", 1)[0].split()[3:]:
                continue
            for line in text.splitlines():
                if line.startswith("policy "):
                    self.assertEqual(int(line.split()[2], 16) >> 56, 0, line)

    def test_file_reproduces_from_its_own_lines(self):
        for path, text in self.texts.items():
            with self.subTest(path=os.path.basename(path)):
                self.reproduce(text)

    def reproduce(self, text):
        checked = 0
        counters = hme_model.Counters()
        totals = None
        for line in text.splitlines():
            tokens = line.split()
            if tokens[0] == "tables":
                states = [0] * tables.STATE_COUNT
                policies = tables.empty_policies()
                profiles = tables.empty_profiles()
            elif tokens[0] in ("state", "policy", "profile"):
                target = {"state": states, "policy": policies, "profile": profiles}[tokens[0]]
                target[int(tokens[1])] = int(tokens[2], 16)
            elif tokens[0] == "frame":
                frame = bytes.fromhex(tokens[5])
                self.assertEqual(len(frame), int(tokens[4]))
                outcome = hme_model.process(frame, int(tokens[3]),
                                            hme_model.Tables(states, policies, profiles))
                counters.add(outcome)
            elif tokens[0] == "expect" and tokens[2] == "dropped":
                self.assertEqual(outcome.drop, hme_model.DROP_PARSE, line[:40])
                checked += 1
            elif tokens[0] == "expect":
                self.assertEqual(int(tokens[3]), int(outcome.strip_error), line[:40])
                self.assertEqual(bytes.fromhex(tokens[5]), outcome.frame, line[:40])
                self.assertEqual(int(tokens[4]), len(outcome.frame), line[:40])
                checked += 1
            elif tokens[0] == "counters":
                totals = [int(token) for token in tokens[1:]]
            else:
                self.assertIn(tokens[0], ("vectors", "parse", "edit"), line[:40])
        self.assertEqual(checked, int(text.split()[2]))
        self.assertEqual(totals, [counters.rx_frames, counters.tx_frames,
                                  counters.drop_parse, counters.strip_errors])
        self.assertEqual(text.splitlines()[-1].split()[0], "counters")


if __name__ == "__main__":
    unittest.main()
