Table commands under one-beat frames in every cycle
===================================================

The interface specification (APB registers) bounds a command at 200 cycles of ``clk``
under any traffic, plus the crossing into the core and back. A frame of one beat and
24 bytes takes (24 + 20) x 9 / 400 = 0.99 cycles of line time, so such frames may start
in every cycle, and the 20-frame rule drops about 12 of every 32. Under that traffic a
write of state entry 0 did not complete until the frames stopped, at every level.

Cause
-----

``hme_ingress`` wrote its copy of entry 0 only in a cycle without an ``in_sop`` beat
(``root_copy_write`` required ``!frame_start``), and ``write_done`` waits for that copy.
``frame_start`` is high for every ``in_sop`` beat, also for the frames that the 20-frame
rule drops, so with a start in every cycle the copy was never written. A frame's root
step reads the copy in its first two cycles, and only the root step of an accepted
frame is used. The mend (commit 5711e57) holds the write off only in the cycle of an
accepted start (``!frame_accept``). The rule accepts at most 20 starts in 32 cycles, so
a free cycle comes within 21, and an accepted frame still reads one version of the
entry.

The other command paths were read in the RTL for the same kind of wait:

================================ ===================================================
Path                             Free cycle under traffic within the line rate
================================ ===================================================
parse unit state table           every beat 0 that the unit writes; a context steps
(``hme_parse_unit``)             for at most 32 cycles after its claim, so a unit
                                 without a new claim runs out of steps
policy and profile macros        one cycle for each accepted frame, at most 20 in 32
(``hme_resolver``)
ingress copy of entry 0          after the mend, every cycle without an accepted start
================================ ===================================================

Test
----

The testbench's ``+test=tables_traffic`` has a phase, "one-beat frames in every
cycle", that sends 24-byte frames in every cycle and writes state entry 0, state entry
3, policy 1 and profile 2 with their current values under them. Each ``COMMAND``
transfer must complete within 200 cycles plus the crossing (three ``clk`` edges in,
three ``pclk`` periods and one ``clk`` period back), 221 cycles at 0.8889 ns and 223 at
0.8333 ns, counted from the edge that ends its setup phase. Once the bound has passed
the phase stops the frames, so that a held command completes and the run ends. The
scoreboard checks every frame, with the drops of the 20-frame rule and of the context
schedule, and the counters after the phase.

The phase was added at commit 8cfb4ad, ahead of the mend, and run with ``+seed=4`` at
each level: the frozen level from rtl/, the ECO level from a copy with the fill-byte
patches, and the 1.2 GHz grade from that copy at ``+period_ns=0.8333`` (the grade has no
patches of its own)::

  ERROR [one-beat frames in every cycle] cycle 10383: COMMAND 00000004 (table 0 entry 0)
  completed 236 cycles after its setup phase, limit 221 (200 cycles, 3 edges into the
  core, 3 pclk and 1 clk periods back at 0.8889 ns), frames stopped at the limit

======== ======================== ========================= ==========================
Level    Entry 0, before the mend After the mend (5711e57)  Other three writes, after
======== ======================== ========================= ==========================
frozen   236 cycles, fail (221)   28 cycles, pass           28, 23, 28
ECO      236 cycles, fail (221)   28 cycles, pass           28, 23, 28
grade    241 cycles, fail (223)   30 cycles, pass           30, 24, 36
======== ======================== ========================= ==========================

Before the mend each held command completed only after the frames had been stopped.
The other three writes took 22 to 30 cycles before the mend as well. With the mend all
twelve runs of the frozen run list pass (5.1 s together) and all twelve of the ECO's
(6.5 s), and ``+test=tables_traffic`` passed with seeds 1 to 20 at 0.8889 ns, with
every write within 40 cycles. Sign-off's bench check ran the listed runs of each level
in the release run (runs/release.rst, Release 1.2.1).

Sign-off's mutant check on the mended frozen RTL gave 29 of 30 general and 20 of 20
control mutants killed, with the same survivor as before (runs/mutants.rst).
