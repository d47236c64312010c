Mutant survivors of both levels
===============================

Sign-off's mutants check draws 30 general and 20 control mutants with its default
seed, and the draw is the same at both levels. At commit 2311da1 four of each
survived at each level. Every survivor was read against the RTL and the
testbench's checks, then applied by hand to scratch copies of the RTL of both
levels (not committed), where each new test was run before and after the change.
Seven survivors now have a directed test, joined to an existing run. The eighth,
a record clock gate's clock, cannot be seen at the ports.

Survivors
---------

Line numbers are those of the frozen RTL. At the ECO level the same eight mutants
were drawn, with ``hme_datapath.sv`` at line 659 and ``hme_resolver.sv`` at line 532.

=== ==================== ==== ==================================================== ================================
No. Module               Line Change                                               Test that catches it
=== ==================== ==== ==================================================== ================================
1   ``hme_datapath``     636  slot 2's compare with IPv4 sees kind bit 0 inverted, ``patch_slots`` (truncation run)
                              in the slot's extent check (``slot_inside``)
12  ``hme_parse_select`` 37   unit 2 key select, group 5, low position 2, byte 1,  ``key_window`` (offsets run)
                              bit 7 of the select inverted (window byte 43)
16  ``hme_patch_lanes``  78   ``!taken`` stuck at 0 for lane 12 and source 2 (slot ``patch_slots`` (truncation run)
                              2's length field)
23  ``hme_clock_gate``   8    clock inverted at the record gate of unit 1, context none, not visible at the ports
                              2, record 1
93  ``hme_ingress``      179  ``!frame_dropped`` stuck at 1 in ``beat_kept``       ``rate_drop`` (errors run)
95  ``hme_ingress``      183  no core reset on ``stream_valid``                    ``short_reset`` (core_reset run)
96  ``hme_parse_unit``   497  unit 1, context 1, ``limit`` never loaded at the     ``step_limit`` (contexts run)
                              root step
105 ``hme_resolver``     525  no core reset on ``count_strip_error``               ``short_reset`` (core_reset run)
=== ==================== ==== ==================================================== ================================

Causes and tests
----------------

**1.** The mutant changes only the extent check of the third patch slot when it
is IPv4, so the slot counts as inside even when its header is shorter than 20 bytes
or ends past byte 127. The bench never truncated a frame whose third slot was such a
header. ``patch_slots`` sends VXLAN over IPv4 with an inner IPv4 header of 16 bytes
at byte 64, under fixed truncation points from 68 to 120. From 84 on the new length
reaches the header's own 16 bytes, and the mutant writes it where the length must
stay. Inner headers of 20 and 32 bytes cut inside their header are sent as well.

**12.** Only keys whose window position is 40 to 47 (frame bytes 40 to 47 or 104 to
111) in parse unit 2 are affected, and only bit 7 of the key's low byte. A key at
byte 42 loses that bit, and a key elsewhere in the group takes bit 7 of byte 43 in.
The reference graph's Ethertypes and ports lie at offsets that skip byte 42 outside
a tunnel, and bit 7 of a random port seldom decides a match. ``key_window`` sends two
frames in bursts of three to eight copies from an idle port, so that every unit
parses some: an inner Ethertype 86DD at bytes 106 and 107, whose IPv6 header ends
past byte 128 (the mutant reads 865D and parses to a payload leaf), and UDP port
0x1235 at byte 40 with bit 7 set in byte 43 (the mutant reads 4789 and parses a
VXLAN header).

**16.** Lane 12 of source 2 is byte 76 of the frame for the third slot's length
field, which only an IPv6 or UDP header at byte 72 reaches, and the byte is the high
byte of the length, which is zero below 256. ``patch_slots`` puts an inner IPv6 at
byte 72 behind an outer IPv4 of 28 bytes, and truncates at 380 to 560 bytes, so the
written payload length is 264 to 444.

**23.** With its clock inverted, the record gate's latch is open while ``clk`` is high
and its register loads at the falling edge in the middle of the cycle in which the
step's first stage is valid. Its inputs (``read_state``, ``read_offset`` and the
state table's output register) are held for that whole cycle, so it loads the value
that the rising edge would load, half a cycle earlier. Record 1 of a context is read
at the hand-off of a later stage 2 of the same frame, which is never in the same
cycle as its write, because a context has one step in flight. The only other read is
a deadline's hand-off, which takes the records of the context last in stage 2, and
its status is incomplete, so the frame is dropped and no record reaches the output
or a counter. In functional operation ``scan_en`` is low (Ports), so the gate's test
input cannot open it. No input at the ports can therefore expose the change. The hand
copy of the mutant passed all twelve runs of both levels.

**93.** A frame dropped by the rule of 20 frames in 32 cycles keeps its later beats
in the mutant, which then leave behind the previous frame. The errors run reaches
the rule only with frames of one beat, whose single beat is not kept in either case.
``rate_drop`` sends 20 frames of one beat in 20 cycles, then a frame of 65, 150 or
300 bytes and one of 200 bytes, in three rounds.

**95 and 105.** Without their reset, ``stream_valid`` and ``count_strip_error`` take
one more value at the first edge of a core reset. With a reset of two cycles or
more, the delay FIFO writes address 0 again and the counters are cleared again while
in reset, so nothing is left. A reset of exactly one cycle (``rst_n`` sampled low at
one edge), which the specification allows, lets the beat of cycle A reach address
0, the first word read after the release, and lets a strip error of a discarded
frame count after the release. ``short_reset`` applies eight such resets at
consecutive cycles in traffic of 64-byte frames whose policies always give a strip
error (policies 430 and 431), and checks the counters after each.

**96.** The limit of unit 1's context 1 keeps its power-up value V, which sign-off's
random initial values made large enough for every frame of the bench in that
context. ``step_limit`` sends, behind 0 to 15 deep 128-byte frames, two probes in
turn: a 256-byte frame whose TCP data offset is at byte 126, which the mutant drops
when V is 126 or less, and a 64-byte frame whose TCP data offset is at byte 66,
which the mutant carries when V is 67 or more. The hand copies were run with V of
0, 100 and 200.

Proof runs
----------

Each new test was built with Verilator 5.046 as ``make bench-runs`` builds it, on
scratch copies of the RTL of both levels (rtl/ and the patched copy of ``make
eco-sources``) with the mutation applied by hand, at commit e520553, and run as its
listed run of that level. The same runs on the unchanged RTL of both levels pass.
The two levels gave the same error counts.

=============================== ================================= ==============
Hand mutant                     Listed run                        Result
=============================== ================================= ==============
1, slot 2 extent check          truncation,patch_slots            3 errors
16, lane 12 of source 2         truncation,patch_slots            8 errors
12, window byte 43 in unit 2    offsets,key_window                25 errors
93, dropped frame's beats kept  errors,rate_drop                  16 errors
95, stream_valid without reset  core_reset,short_reset            4 errors
105, strip count without reset  core_reset,short_reset            4 errors
96, V = 0                       contexts,step_limit               196 errors
96, V = 100                     contexts,step_limit               19 errors
96, V = 200                     contexts,step_limit               2 errors
23, record gate clock inverted  all twelve runs                   all pass
=============================== ================================= ==============

At the ECO level the truncation and errors runs also hold the fill tests
(truncation,fill_patches,fill_last_beat,patch_slots and errors,fill_apb,rate_drop).
With V of 0 and 100 the contexts test fails as well, so only V of 200 shows the
new probes alone. The first error of each, at the frozen level::

  ERROR [inner ipv4 cut inside its header] cycle 12496: frame 387 (sop cycle 12455, policy 403, 200 bytes, ...): beat 1 byte 3 (frame byte 67) is 10, expected 84
  ERROR [inner ipv6 length over 255] cycle 12669: frame 399 (sop cycle 12628, policy 410, 600 bytes, ...): beat 1 byte 12 (frame byte 76) is 00, expected 01
  ERROR [inner ethertype at window byte 42] cycle 8006: frame 345 (sop cycle 7966, policy 420, 128 bytes, ...): expected no beat (frame dropped)
  ERROR [several beats after twenty frames] cycle 9027: egress not idle: valid 1 sop 0 eop 1 empty 63 data nonzero
  ERROR [single-cycle core reset, offset 1] cycle 11820: egress not idle: valid 1 sop 0 eop 0 empty 0 data nonzero
  ERROR [single-cycle core reset, offset 0] cycle 11666: single-cycle core reset, offset 0: STRIP_ERRORS 28, expected 27 to 27
  ERROR [probes behind deep frames] cycle 9560: frame 921 (sop cycle 9520, policy 0, 64 bytes, ...): expected no beat (frame dropped)

Mutant figures
--------------

All four runs used ``signoff run CONFIG --only lock,design,bench,coverage,mutants -v
-j 4`` with the default seed, on signoff/tucuman_hme.toml and, after ``make
eco-sources``, on signoff/tucuman_hme_eco.toml.

============ ========== ================= =================
Level        Commit     General           Control
============ ========== ================= =================
frozen       2311da1    26 of 30, 86.7%   16 of 20, 80%
ECO          2311da1    26 of 30, 86.7%   16 of 20, 80%
frozen       e520553    29 of 30, 96.7%   20 of 20, 100%
ECO          e520553    29 of 30, 96.7%   20 of 20, 100%
============ ========== ================= =================

The runs at e520553 ended with these lines at the frozen level, and the same at the
ECO level::

  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  note: survivor 23 (all): rtl/hme_clock_gate.sv:8: gen_unit[0].u_parse_unit.gen_context[0].gen_record[1].u_record_gate.clk inverted at pin CLK of gen_unit[1].u_parse_unit.gen_context[2].gen_record[1].u_record_gate.u_cell

Each new test was the one that caught its mutant in sign-off's table. Both bars
(85% and 70%) passed in all four runs, and one general mutant of the draw was
proved equivalent in each and is not counted. The lock, design, bench and
coverage checks passed in each, and coverage stayed at 99.3% of lines and 98.2% of
branches. A run at b189f0b, before the inner header of 16 bytes was added, left
survivors 1 and 23 at the frozen level (28 of 30, 20 of 20). Survivor 1 had been
caught there by a hand copy that also changed the slot's minimum length, which the
drawn mutant does not.

The twelve runs of each level took 6.9 s (frozen, ``make -f tb/bench.mk
bench-runs``) and 7.4 s (ECO, ``make eco-bench``) at e520553.

Open
----

Survivor 23 stays, as it cannot be seen at the ports.
