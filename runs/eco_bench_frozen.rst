ECO testbench on the frozen RTL
===============================

The ECO testbench is tb/ with eco/tb.patch applied (commit d80d515). Its
reference outputs masked bytes as the policy entry's ``FILL`` byte, and it adds
the runs fill_policies, fill_checksum, fill_patches, fill_last_beat and
fill_apb. All 17 runs of eco/design.json were built with Verilator 5.046 and
run as ``make bench-runs`` runs them, against the frozen RTL (rtl/ at cc74c39,
which outputs masked bytes as zero). The 17 runs took 7.6 s together.

Results
-------

Every failed frame has bytes that the reference fills and the frozen RTL
outputs as zero, and its first mismatch is at such a byte or at an IPv4
checksum summed over them. Frames whose policy has a ``FILL`` of zero passed in every run,
and so did the eleven existing runs that use only such policies. The random
run fails because its policies take random bits 63:56 as ``FILL``.
Its 408th error is a knock-on: the bench leaves failed frames out of its
counter bounds, so ``STRIP_ERRORS`` (151) falls outside them (107).

================= ============ ==========================================
Run               Result       Frames failed of frames checked, by FILL
================= ============ ==========================================
11 existing runs  BENCH PASS   all policies have a FILL of zero
random +seed=1    408 errors   407 of 1200
fill_policies     595 errors   00: 0/124, 3c: 129/131, 5a: 112/115,
                               81: 119/121, a5: 107/108, ff: 128/129
fill_checksum     100 errors   00: 0/20, the five others: 20/20 each
fill_patches      102 errors   5a, c3, ff: 34/42 each
fill_last_beat    141 errors   01, 80, ff: 47/66 each
fill_apb          608 errors   00: 0/69, 96: 388/388, 69: 40/40,
                               ff: 125/125, e7: 25/44, 18: 30/54
================= ============ ==========================================

Every run kept the 40-cycle latency with a spread of 0. Some of the printed
lines::

  ERROR [back-to-back 64-byte frames under six fill bytes] cycle 3818: frame 1 (sop cycle 3778, policy 407, 64 bytes, ...): beat 0 byte 18 (frame byte 18) is 00, expected ff, a masked byte, output as FILL ff
  ERROR [ipv4 checksums over filled bytes] cycle 4598: frame 0 (sop cycle 4558, policy 170, 120 bytes, ...): beat 0 byte 24 (frame byte 24) is 14, expected ab, a rewritten ipv4 header checksum, over the header as output with FILL 5a
  ERROR [patched and kept fields inside masks] cycle 4062: frame 2 (sop cycle 4022, policy 200, 200 bytes, ...): beat 0 byte 20 (frame byte 20) is 00, expected 5a, a length field left unchanged inside a mask range, output as FILL 5a
  ERROR [patched and kept fields inside masks] cycle 4058: frame 1 (sop cycle 4017, policy 200, 200 bytes, ...): beat 1 byte 0 (frame byte 64) is 00, expected 5a, a udp checksum left unchanged inside a mask range, output as FILL 5a
  ERROR [bits 55:39 in traffic] cycle 4007: frame 0 (sop cycle 3967, policy 240, 125 bytes, ...): beat 0 byte 0 (frame byte 0) is 00, expected 96, a masked byte, output as FILL 96

A copy of the bench without the 40-line limit on error lines gave the first
mismatch of each failed frame. In fill_checksum, 25 frames fail at the
rewritten IPv4 checksum and 75 at a filled byte. In fill_patches, 63 fail at a
filled byte, 27 at a length left unchanged inside a mask and 12 at a kept UDP
checksum. The passing frames with a non-zero ``FILL`` are expected: in
fill_patches their masks cover only fields that are written, and in
fill_last_beat their masks lie past the frame end. In fill_apb, frames in
flight during a rewrite of policy 243 may take the previous ``FILL``, which
was 00 around the rewrites to e7 and 18. The read-back of ``FILL`` and of bits
55:39 passed, because the frozen level stores those bits too.

Checks on reference faults
--------------------------

The frozen RTL outputs a patched field and an unused last-beat byte as the ECO
level does, and it stores bits 63:39, so these checks could not fail on it.
They were run once on faults planted in scratch copies of the ECO bench (not
committed), against the same frozen RTL.

============================== =================================== =============================================
Planted fault                  Run                                 Result
============================== =================================== =============================================
mask applied after the patches fill_patches                        126 errors, 54 at "a written length field
                                                                   inside a mask range", all 126 frames fail
unused bytes take FILL when a  fill_last_beat                      198 errors, 57 at "an unused byte past the
mask reaches past the end                                          frame end, zero whatever FILL holds"
expected policy with bits 56,  fill_apb                            629 errors, 21 from the read-back
55 and 0 flipped                                                   ("policy 240 reads FILL 96, expected 97")
IPv4 checksum summed over      fill_checksum                       193 errors, 93 of them "bench: reference ipv4
zero instead of FILL                                               header at output byte 14 sums to 690f"
every profile rule disabled    the five fill runs                  frames all pass, and each run fails its floors
                                                                   ("bench: 0 bytes filled with 96 offered to the
                                                                   check, 50 meant")
============================== =================================== =============================================

Against the ECO level's RTL patch as it stood (patch file SHA-1 0603b80),
applied to a scratch copy of rtl/, all 17 runs passed in 5.9 s, with a latency
of 40 cycles and a spread of 0 in each. The random run also passed with seeds
2 to 8 there, outside the listed runs.

Later change
------------

Sign-off allows twelve bench runs, so the five fill tests were later folded into
four of the existing runs (``+test=latency,fill_policies``, ``+test=errors,fill_apb``,
``+test=checksum,fill_checksum`` and ``+test=truncation,fill_patches,fill_last_beat``),
each test starting once the traffic before it has drained. The checks are the same.
The twelve runs pass on the patched RTL (``make eco-bench``, 9.2 s).

A combined run ``+test=tables_traffic,fill_apb`` was tried first and failed once::

    ERROR [traffic under table commands] cycle 4523: counter 1 reads 258 under traffic, expected 250 to 257

The failure is not in the fill test. The combined name changes the seed of the
traffic, and the frozen testbench's ``+test=tables_traffic`` fails in the same way on
the frozen RTL with ``+seed=4`` (201 against 186 to 200) and ``+seed=9`` (244 against
226 to 243), while seeds 1 to 3 and 5 to 8 pass. ``TX_FRAMES`` is read one frame above
the frames that the testbench saw leave by the end of the access. The specification
gives only the lower bound of a counter read under traffic (every event at least 64
cycles before the access), so the testbench's upper bound, which assumes a frame is
counted no earlier than its first beat at the pins, is stricter than the
specification. This is listed among the known weaknesses and was not changed.
