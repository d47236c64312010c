Tucuman-HME design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and were
given only the requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and each fault below was shown with its failing case.

Bench runs are named by their ``+test`` argument of the top-level testbench. The
schedule run is the reference model's run recorded in runs/parse_schedule.rst, and the
four-state check is scripts/xcheck. "Open" marks a row whose covering run does not
exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Line-rate mixes inside the envelope (one 128-byte eight-header frame with four
       64-byte or 69-byte five-header frames, or an even random mix of 69-byte
       five-header and 128-byte eight-header frames). Window writes and older contexts
       delayed a young eight-header parse by 4 to 8 cycles against an allowance of 3,
       and cycle models of the first plan dropped up to half of the eight-header
       frames. The 69-byte case loaded a unit to 0.875, which had no budget.
     - serious
     - The root step runs on the ingress beat, which saves one bank slot and three
       cycles a frame. Due steps go in least-slack order, beat 1 waits in a holding
       register while a more urgent step takes the slot, and a shorter data path moved
       the parse deadline from edge 31 to edge 33.
     - Schedule run over uniform, periodic mixed and random envelope traffic of at
       least 100,000 frames, worst slip at most 6 and no drop. ``+test=workload``
       with ``carried_pct`` = 100.
   * - 2
     - A context freed at its leaf was reused before the resolver read its records at
       the fixed cycle, so frame A's IPv4 rule used frame B's offsets. Holding
       contexts until the read instead needed 17 to 18 of the 16 at 64-byte line rate
       and dropped 5 to 11% of frames.
     - serious
     - At the leaf the records, leaf end and status move to a hand-off buffer in the
       resolver, indexed by a frame tag that the FIFO sideband carries, and the
       context is free at once.
     - ``+test=contexts`` (back-to-back 64-byte frames with different stacks reusing
       one context), ``+test=workload`` at 64-byte line rate.
   * - 3
     - A step read one window row. IPv4 at offset 26 has its IHL at byte 26 (row 0)
       and its protocol at byte 35 (row 1), and IPv6 at offset 26 has its next header
       at byte 32. Six-header stacks with three MPLS labels or VLAN tags failed.
     - serious
     - Each step reads the header's row and the next row, one from each bank, so
       every field within 32 bytes of a header's start is available.
     - ``+test=offsets`` (IPv4 and IPv6 at offsets 24 to 30 modulo 32 behind MPLS and
       VLAN stacks).
   * - 4
     - The third stage of the header step (length select, mask, shift and scale,
       priority, add, grant mux and pin drive) came to about 1,000 ps at SS in LVT
       against 814 ps available, while the first stage held only the macro read and
       used about 325 ps.
     - serious
     - Stages rebalanced: selects in stage 1, compares and length arithmetic in
       stage 2, offset add and address drive in stage 3. The plan gives the new
       estimates.
     - Placed timing at SS with the loop reported by stage, in the trial netlist
       record in runs/.
   * - 5
     - A mask over the IPv4 addresses left the header checksum wrong, because the
       incremental update covered only the length. The patch read a checksum that
       the mask had zeroed, and the later fill-byte change would have needed a change
       in the patch stage.
     - serious
     - Patched fields are written after the mask from their values before it. The
       IPv4 header checksum is recomputed over the masked header, which can straddle
       two beats and so takes one hold stage.
     - ``+test=checksum`` (IPv4 addresses masked with and without truncation, headers
       straddling beats 0 and 1).
   * - 6
     - Truncation at T = 128 of a frame whose IP datagram ends at byte 125. The MAC
       overwrites bytes 124 to 127 with the FCS, which destroyed data, and the patched
       lengths counted the FCS bytes.
     - serious
     - T counts the output frame with its 4-byte FCS slot. Truncation and patched
       lengths are judged against T - 4.
     - ``+test=truncation`` (datagrams ending just before, at and just after T - 4).
   * - 7
     - After a core reset in mid-traffic the FIFO returned 31 cycles of stale beats
       with valid and sop set and no mask ranges, so unmasked data left the block.
       After power-on its sideband is unknown and ``out_valid`` was unknown with it.
     - serious
     - The FIFO read side is held invalid after the release until the FIFO has been
       written as far as its read distance, so no word from before the reset is read.
     - ``+test=core_reset`` (core reset alone in mid-traffic, no output until the
       first new frame). scripts/xcheck (no control output unknown after reset).
   * - 8
     - A core reset during a state-table write left the four unit copies unequal, and
       frames of one flow then parsed differently by unit.
     - minor
     - The command ends with ``apb_pslverr`` and software writes the entry again. The
       interface specification states this and leaves the order across units free
       during a write.
     - ``+test=core_reset`` (reset during a state-table write, rewrite, all four units
       parse alike).
   * - 9
     - The floorplan stacked the unit columns (140.4 um) over the FIFO columns (56 um)
       in a 197 um core, which left no room for keep-outs, the window-write bus or
       the APB bridge.
     - minor
     - The FIFO moved to the west region beside the ingress registers, and the profile
       and policy macros to the east half of the south band.
     - scripts/check_floorplan.tcl (macro sides, orientation and keep-outs, run in
       CI on every landing), runs/floorplan_check.rst, and the layout picture in
       runs/first_signoff.rst.
   * - 10
     - Each 64x64 two-port macro has a read and a write clock pin, so the tree has 33
       macro clock sinks, 18 of them in the FIFO, not 24.
     - minor
     - The plan counts 33 macro clock pins.
     - scripts/clock_targets.tcl lists all 33 macro clock pins with their arrival
       (runs/first_signoff.rst: insertion 325 ps, skew 50 ps at SS).
   * - 11
     - A gap in ``in_valid`` inside a frame broke the fixed timing of the two-beat
       window and let a step read stale rows.
     - minor
     - A frame's beats must be consecutive. A gap counts as an interface error and
       cuts the frame.
     - ``+test=errors`` (a gap inside a stripped frame).

Static IR drop was not worked in the review, because the technology LEF gives M8 and
M9 no resistance. The first full layout's sign-off run reports it at 18.3% (VDD) and
20.7% (VSS) against 3%, which is open (runs/first_signoff.rst).

Second review
-------------

A second review read the plan for cases that the first had not worked. The outcome
column gives the rule of the current design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 12
     - Mask ranges were computed from input offsets but applied after the strip. With
       one VLAN tag stripped, a mask on the IPv4 source address landed on the
       destination address. Patch positions and the IP end compared with T - 4 were
       off by the same 4 bytes.
     - serious
     - The interface specification defines masks on input positions, so the strip
       cannot move them. Patch slots and datagram ends are placed at output positions
       ``h - n``.
     - ``+test=offsets`` (masks and patches behind a stripped VLAN tag),
       ``+test=truncation``.
   * - 13
     - An asynchronously asserted reset reached the synchronous-reset logic at
       different edges. An APB write to state entry 37 about to load the macro's
       address and write enable could lose its address to the reset and keep its
       enable, writing entry 37's data to entry 0.
     - serious
     - Assertion of each reset passes through two flip-flops, like its release, so all
       logic behind it enters reset at one edge.
     - ``+test=core_reset`` and ``+test=apb_reset`` (a reset during a table write),
       scripts/xcheck.
   * - 14
     - With busy contexts 2, 3, 3 and 3, two two-beat frames can go to one unit. The
       second beat 1 overwrote the first in the unit's single holding register, so a
       frame was parsed from stale rows and no drop was counted.
     - serious
     - A beat 1 that arrives while the holding register is full makes the held beat
       write first (plan, section Scheduling, rule 2).
     - Schedule run, ``+test=contexts``, ``+test=workload``.
   * - 15
     - The plan did not say which IP and UDP headers are patched in a tunnelled frame.
       A VXLAN frame with its outer IPv4 at 14, UDP at 34 and inner IPv4 at 64,
       truncated at T = 128, needs an outer total length of 110, a UDP length of 90
       and an inner total length of 60. Both IPv4 header checksums change and the UDP
       checksum is cleared.
     - serious
     - Every IPv4, IPv6 and UDP record gets a patch slot in record order, up to four
       slots with at most two IPv4 headers and so two checksums.
     - ``+test=truncation`` and ``+test=checksum`` (the VXLAN frame above).
   * - 16
     - A mask rule was ambiguous when one parse state occurs more than once (IPv4 in
       IPv4, or any VLAN or MPLS stack). An AND-OR selector over the matching records
       would combine two offsets into a third position.
     - serious
     - Rules and the strip range name the first or the last occurrence of their state,
       and the resolver selects the record with a priority selector.
     - ``+test=offsets`` (rules on the first and last tag of a stack),
       ``+test=random``.

ECO review
----------

The fill-byte ECO changes the architecture, so its plan (doc/eco.rst with the
specification's rules for ``FILL``) was reviewed in the same way by a reviewer who had
no part in it and was given only the requirements, the plan and the specification.
ECO bench runs are named by their ``+test`` argument of the ECO testbench (the
testbench with ``eco/tb.patch``), and cross-check frames by their name in
``tests/cases/model_vectors_fill.txt``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A 128-byte frame truncated to 64 bytes with ``FILL`` 0x5A. Its second beat lies
       past the truncation point, every lane of it is in ``outside``, so ``fine_data``
       takes 0x5A in all 64 lanes, and the thermometer of the mask stage clears no lane
       of a beat without ``fine_eop``. The plan did not say what keeps such a beat,
       or a beat that a strip empties, off the egress port.
     - medium
     - No change to the design. A beat past the output frame's end is not valid in
       the hold stage, and the egress register outputs zero in every cycle without
       ``out_valid``. ``fine_eop`` marks the output frame's last beat. The plan now
       says so.
     - ``+test=fill_last_beat`` (frames of 69 to 1,001 bytes truncated and masked
       past their end, with data checked in every cycle), cross-check frame
       ``fill_stops_at_truncation_point``.
   * - 18
     - The 56 new flops were outside the scan plan, so the ECO database would not
       have full scan in eight chains.
     - medium
     - The ECO's netlist takes the frozen chains and puts the new flops at the end of
       chain 7 (``flow/eco_netlist.tcl``), which then has 2,210 flops.
     - ``make eco-scan-shift`` on the ECO's final netlist, with the chain file
       that the ECO writes.
   * - 19
     - The plan counted about 800 changed instances, leaving out the 512 gates in
       front of ``masked_data``, the 128 in front of ``fine_sum_lanes`` and the scan
       links, and did not define the instance count it divided by.
     - low
     - The changed instances are taken from sign-off's frozen check (added, removed,
       resized and moved cells against the frozen routed database), and the budget is
       3% of that database's instances, fill and taps included, with the share of
       logic cells given beside it.
     - Goal ``eco_changed_share`` of the ECO's sign-off configuration.
   * - 20
     - A header whose bytes are all masked with ``FILL`` 0xFF sums nine words of
       0xFFFF. A reader who takes a zero sum as 0x0000 writes a checksum of 0xFFFF,
       one who adds with end-around carry writes 0x0000. The specification left both
       open.
     - low
     - The specification states end-around carry, which gives 0x0000 here.
     - Cross-check frame ``fill_ff_whole_ipv4_header``.
   * - 21
     - The requirements place the change at the policy read data and in the mask
       stage. The plan also changes ``fine_data`` and ``fine_sum_lanes`` one stage
       earlier and the length term of the checksum two stages later.
     - low
     - Kept, and recorded in the plan as a departure with its reason: the checksum
       sums on ``fine_data`` are the latest path into the mask stage's edge, and the
       multiplexer in front of them cost twice the cells.
     - ``make eco-registers`` (the changed registers), the ECO's sign-off timing.
   * - 22
     - The plan said the testbench is brought to the ECO level apart from the RTL
       patch, which would leave the frozen level's random run failing if the
       reference were changed in place.
     - low
     - The ECO testbench is ``tb/`` with ``eco/tb.patch``, applied to a copy with the
       RTL patch. The frozen testbench is unchanged.
     - ``make eco-bench`` (17 runs) and the frozen sign-off's bench check.

Speed grade review
------------------

The plan's section on the speed grade and the grade's sign-off limits were read
against the requirements, the released constraints, the sign-off configurations and
the run records, looking for faults against the budgets. Grade runs are named by
their make target.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The constraints fixed the core period at 888.9 ps, in the clock ``clk`` and in
       the bounds of the ``clk`` and ``pclk`` crossings and of ``rst_n`` and
       ``presetn``, and both modes were bound in the configuration that all levels
       share. The grade would have failed sign-off's sdc check against its limits of
       833.3 ps, and a second set of constraints for the grade would have changed the
       stage inputs of the released levels.
     - serious
     - The core period is one variable of the constraints, 888.9 ps unless a level
       sets it first. The grade's own period file sets 833.3 ps, and the grade's
       design description and sign-off modes read it ahead of each mode's
       constraints. The 1.125 GHz levels keep their modes in a file of their own.
     - The released levels rebuilt from the changed files, whose final DEF files
       keep release 1.1's SHA-256 sums (5ef29960... frozen, 50b6dc8f... ECO), and the
       grade's sign-off sdc check in modes ``func`` and ``shift`` (runs/speed_grade.rst,
       Sign-off of the first layout).
   * - 24
     - An RTL change for timing applied to every level would have broken the
       fill-byte patch, which applies without fuzz, and reopened both signed-off
       levels.
     - serious
     - A timing change is a patch of the grade's own, applied after the fill-byte
       patch to the grade's copy of the sources only.
     - The released levels' final DEF sums, as in row 23, the grade's bench through
       sign-off and ``make grade-equivalence`` and ``make grade-equivalence-final``.
       The grade needed no timing patch.
   * - 25
     - The grade's limits bounded only the die's area and aspect, so a smaller
       layout made afresh would have passed and no longer dropped into the place of
       the 1.125 GHz levels.
     - minor
     - The die width and height are fixed at 335.232 um and 209.520 um, and the pin
       comparison runs on the grade's final DEF.
     - Goals ``die_width_um`` and ``die_height_um`` of the grade's sign-off, and
       ``make grade-check-pins`` against release 1.0's pin list.
   * - 26
     - The plan put the parse step's path at 837 ps and asked the same 56 ps of the
       parse loop, the patch path and the egress ports. With the 25 ps of
       uncertainty, release 1.1's slacks give paths of 812.3 ps and 826.1 ps, which
       miss 833.3 ps by 4.0 ps and 17.8 ps, and the egress ports keep about +139 ps.
     - minor
     - The plan states these figures, and every endpoint with less than +55.6 ps of
       setup slack at release 1.1 is counted as failing at 1.2 GHz.
     - The baseline timing of release 1.1's layouts at 833.3 ps (the speed grade's
       run record, section Baseline).
   * - 27
     - The macro power scaled to 1.2 GHz was rounded down for the 64x256 macro,
       2.13 mW against 2.133 mW, so the drop would have been judged on less power
       than the clock gives.
     - minor
     - 2.14 mW, rounded up like the other two macros.
     - The grade's sign-off IR drop, 2.03% on VDD and 2.28% on VSS.
