Tucuman-HME fill-byte ECO
=========================

The ECO level of the design outputs every masked byte as the ``FILL`` byte of the
frame's policy entry (policy-entry bits 63:56) where the frozen level outputs zero.
The requirements, section 6, place the change at the policy macros' read data and in
the mask stage, keep the outline, the pins and the 40-cycle latency, and allow at most
3% of the instances to change. The change is written as a patch against the frozen
RTL, ``eco/rtl.patch``, which ``eco/eco.mk`` applies to a copy, so ``rtl/`` and the
frozen database stay as they were.

Specification
-------------

The interface specification gives the rules in its sections "Policy entry", "Mask"
and "Length and checksum patches". ``FILL`` occupies bits 63:56, and bits 55:39 stay
reserved. Bytes that are not output, past the truncation point or past the end of the
frame, are zero whatever ``FILL`` holds. Length writes, UDP checksum clears and IPv4
checksums win over the mask, and the old lengths they test are read before the mask.
A rewritten IPv4 checksum covers the header bytes as they are output, filled bytes
included, and a length field that is not written is output as ``FILL`` where it is
masked.

Two sentences of the specification were aligned with these rules. The section
"Egress stream" still described masked bytes as set to zero, and the policy-entry
table called ``FILL`` the byte of every masked byte, which a patch can overwrite.

Stages and modules
------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``hme_resolver``
     - takes bits 63:56 of the policy read data and carries them to the new output
       ``control_fill``
   * - ``tucuman_hme``
     - connects ``control_fill`` from ``u_resolver`` to ``u_datapath``
   * - ``hme_mask_lanes``
     - gives the lanes past the end of the output frame apart, on the new output
       ``outside``, beside the union of masked and outside lanes on ``lanes``
   * - ``hme_datapath``
     - holds the fill byte for the frame, loads it into masked lanes of the fine
       register, clears only the lanes past the frame end in the mask stage, and uses
       it for a masked length byte in the checksum

The parse units, the ingress, the delay FIFO, both shifters, the checksum words, lanes
and sums, the patch extraction and the patch lanes are unchanged. So are the latency of
40 cycles and every port of ``tucuman_hme``.

Path of the fill byte
---------------------

The policy macro is read at edge 31 and its read data is valid in the cycle that
follows. From there the fill byte runs beside the other policy fields of the frame.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Loaded
   * - 32
     - ``u_resolver.policy_fill``
     - every cycle, from ``policy_data[63:56]``
   * - 33
     - ``u_resolver.fetch_fill``
     - every cycle
   * - 34
     - ``u_resolver.select_fill``
     - every cycle
   * - 35
     - ``u_resolver.control_fill``
     - every cycle, valid while the frame's first beat is in the window register
   * - 36
     - ``u_datapath.coarse_fill``
     - with ``beat_sop``, held for the frame like ``coarse_mask_start``
   * - 37
     - ``u_datapath.fine_fill``
     - with ``coarse_sop``, held for the frame like ``fine_patch``
   * - 38
     - ``u_datapath.head`` bits 212:205
     - with ``fine_sop``, held while beat 1 is merged

``coarse_fill`` feeds the fine register of the data at edge 37, and ``head`` feeds the
length term of the IPv4 checksum, which ``patch`` takes at edge 39.

Masked lanes and lanes past the end
-----------------------------------

In the frozen level ``hme_mask_lanes`` gives one vector of lanes that are masked or lie
past the end of the output frame, and the mask stage clears all of them. The ECO level
keeps that union on ``lanes``, because the length term of the checksum reads it through
``fine_mask``, and adds ``outside``, the lanes past the end alone.

The fill byte enters at the fine register, at edge 37. Every lane of ``lanes`` takes
``coarse_fill`` there in place of its shifted byte. The mask stage, at edge 38, then
clears the lanes past the frame end, which a thermometer of ``fine_eop`` and
``fine_empty`` gives (``u_inside_lanes``), and passes every other byte as it is. The
checksum sums read ``fine_data`` as before, so masked header bytes count with the fill
byte, and ``fine_sum_lanes`` now leaves out only the lanes of ``outside``.

The requirements place the change at the policy read data and in the mask stage. The
ECO also changes ``fine_data`` and ``fine_sum_lanes`` one stage earlier and the length
term of the checksum two stages later. The fill byte is loaded one stage before the mask
stage because the sums on ``fine_data`` are the latest path into edge 38. A trial synthesis of ``hme_datapath``
alone at the same clock, not part of the flow, grew the module by 1,330 cells with the
fill multiplexer in front of the sums and by 644 cells with it on the fine register.

Checksum and patch lanes
------------------------

The checksum lanes and words are unchanged. The header length (``IHL``) and the old
lengths are still read from ``coarse_data``, before the fill. The total length field is
summed apart, as before. When its slot writes it, the new length counts, and otherwise
the old bytes count, each masked byte now as the fill byte (``head.fill``) where it
counted as zero. A length byte past the frame end, or one that beats 0 and 1 never
bring, is marked as masked too. It then lies past the frame end, and so does the
checksum field at ``p + 10``, so no output shows the value it takes.

The patch lanes see the data of the hold register with the fill bytes in place. Length
writes, UDP checksum clears and IPv4 checksums overwrite them as they overwrote zeros,
and lanes past the frame end take no patch, as before.

Registers
---------

Every register of the frozen RTL keeps its name. The registers below are added.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
   * - ``u_resolver.policy_fill``, ``fetch_fill``, ``select_fill``, ``control_fill``
     - 8 each
   * - ``u_datapath.coarse_fill``, ``fine_fill``
     - 8 each
   * - ``u_datapath.head``, field ``fill``
     - 8, as bits 212:205
   * - all
     - 56

``fill`` is the first field of the ``head`` structure, so the frozen bits 204:0 of
``head`` keep their indices. The frozen registers below change their next-state
function, and ``eco/registers.txt`` lists them with the added ones for the ECO script.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Frozen next state
     - ECO next state
   * - ``u_datapath.fine_data``
     - 511:0
     - shifted byte
     - ``coarse_fill`` in lanes of ``mask_lanes``, else the shifted byte
   * - ``u_datapath.fine_sum_lanes``
     - 127:0
     - header lanes without masked and outside lanes
     - header lanes without outside lanes
   * - ``u_datapath.masked_data``
     - 511:0
     - zero in lanes of ``fine_mask``
     - zero in lanes past the frame end
   * - ``u_datapath.patch`` (``length_term``)
     - 31:0
     - masked length byte as zero
     - masked length byte as ``head.fill``

``make eco-registers`` derives this list from the two synthesized netlists and compares
it with ``eco/registers.txt``. The added registers become inputs of both netlists,
every frozen register is paired by name, and the equivalence run finds 1,184 compare
points that differ, exactly the bits above, and none undecided. The sums
(``masked_sum``), the ``head`` bits of the frozen level and the checksum registers keep
their functions.

Instance budget
---------------

The figures come from ``make synth`` and ``make eco-synth`` on the patch of this
document's commit, and from ``make eco-cells``, which puts each logic cell under the
module of the registers that it feeds.

.. list-table::
   :header-rows: 1

   * - Module
     - Frozen cells
     - ECO cells
     - Change
   * - ``u_datapath``
     - 28,625
     - 29,021
     - +396
   * - ``u_resolver``
     - 17,999
     - 18,034
     - +35
   * - ``u_ingress``
     - 2,712
     - 2,814
     - +102
   * - ``u_core_registers``
     - 2,004
     - 2,037
     - +33
   * - ``gen_unit[0]`` to ``gen_unit[3]``
     - 20,749
     - 20,660
     - -89
   * - other and shared
     - 3,551
     - 3,521
     - -30
   * - all
     - 75,640
     - 76,087
     - +447

Registers grow from 17,228 to 17,284, and no frozen register is missing.

The synthesis draws the whole flat netlist anew on any change of the text, so the two
netlists cannot be matched cell by cell, and modules that the patch does not touch move
by up to 100 cells each. The layout update does not take those cells: it keeps every
frozen net that it proves equal to a net of the changed netlist, and brings only the
cells that the changed registers need. The patched RTL keeps ``shifted_fine`` and
``mask_lanes`` as nets (a ``keep`` attribute), because without them synthesis merges
the fill multiplexer into the last levels of the shifter, and the update then replaced
616 frozen gates of the ``fine_data`` cones by 1,122 new ones and left setup 548 ps
short. With both nets kept, the frozen shifter and lane logic stay in place, and each
``fine_data`` bit gains one multiplexer. Each ``masked_data`` bit keeps its frozen
gate, whose lane input moves from the union of masked and outside lanes to the lanes
inside the frame.

The count that the budget is held to is that of the final layout (section Layout).

Verification
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``python3 -m unittest model/test_hme_model.py``
     - 54 tests pass (with the frame ``fill_ff_whole_ipv4_header`` added to the
       fill vectors)
   * - ``python3 model/cross_check.py`` on the frozen RTL
     - 57 passed, 0 failed
   * - the same with ``--vectors tests/cases/model_vectors_fill.txt``
     - 90 passed, 30 failed, each failing frame equal to the model's with ``FILL`` at
       zero
   * - ``make eco-cross-check`` (the fill vectors on the patched copy)
     - 120 passed, 0 failed
   * - ``cross_check.py --design build/eco/src`` with the frozen vectors
     - 57 passed, 0 failed
   * - the same with 500 vectors of ``vectors.py --fill --seed 7 --count 500``
     - 500 passed, 0 failed
   * - ``make eco-frozen-bench`` (the frozen testbench on the patched copy)
     - 11 runs pass, ``+test=random +seed=1`` fails with 408 errors
   * - ``make eco-bench`` (the ECO testbench on the patched copy)
     - all 12 runs pass, 9.2 s
   * - ``make xcheck`` with ``BENCH_DESIGN`` set to the patched copy
     - pass
   * - ``make eco-equivalence`` (the ECO netlist against the patched RTL)
     - equivalent
   * - ``make eco-registers``
     - the list above, equal to ``eco/registers.txt``

The frozen testbench's random run writes random words into the policy entries, bits
63:56 included, and its own reference outputs masked bytes as zero, so it fails on the
patched copy as it should. The ECO testbench is ``tb/`` with ``eco/tb.patch``, which
``make eco-sources`` applies to a copy beside the patched RTL. Its reference outputs
masked bytes as ``FILL``, and it adds five directed tests (``fill_policies``,
``fill_checksum``, ``fill_patches``, ``fill_last_beat`` and ``fill_apb``). Sign-off
allows twelve runs, so each fill test runs after a frozen test of its kind in the same
simulation (``eco/design.json``), once the traffic before it has drained. All twelve
runs pass on the patched copy (``make eco-bench``, 9.2 s), with a latency of 40 cycles
and a spread of 0 in every run. On the frozen RTL every run with a non-zero ``FILL``
fails (runs/eco_bench_frozen.rst).

``tests/cases/model_vectors.txt`` keeps bits 63:56 of every policy at zero, so it holds
for both levels, and ``tests/cases/model_vectors_fill.txt`` draws them and adds
directed frames for each rule of the specification.

Layout
------

The ECO is made on the frozen routed database after its fix stage
(``build/flow/8_fix.odb``), by ``make eco``, and never by placing the design anew.

#. ``flow/eco_chains.tcl`` lists every scan link of the frozen layout, traced back
   through the hold buffers and inverter pairs on it to the flop, lockup latch or port
   that feeds it, and every tie cell with the pin that it drives.
#. ``flow/eco_netlist.tcl`` swaps the flops of the ECO's synthesized netlist for their
   scan twins and connects the frozen chains, the lockup latches and the scan outputs,
   so that the netlist differs from the frozen layout in its function alone. The 56 new
   flops close chain 7 ahead of ``scan_out[7]``, so the link from ``scan_in[7]`` keeps
   the padding that the frozen flow gave it for hold in mode ``shift``. Chain 7 grows
   from 2,154 to 2,210 flops, and the chain file for the shift simulation is written
   beside it. Each constant register or macro pin gets its frozen tie cell back. On the
   frozen synthesis the same steps give a netlist that pairs with the frozen layout
   with no cell, net or pin changed.
#. ``flow/eco.tcl`` updates the routed layout to that netlist. Cells and wires that
   still serve stay, and every placed cell is locked meanwhile, so that only new cells
   take places. The update joins equal constant nets, so the pins that it gives new
   tie cells go back to their frozen ones. Hold is then repaired with a margin just
   under zero, so that only real misses get buffers (the frozen endpoints met hold at
   sign-off with the buffers they have). The rows are filled again, the changed nets
   are routed, and the fix stage's repair of the last violations runs as in the frozen
   flow, with its hold margin of 10 ps on extracted wires.
#. The frozen flow's final stage and GDS merge write the hand-off files under
   ``build/eco/flow/final``.

Changed cells are counted by sign-off's frozen check, which compares the ECO's final
layout with the frozen one: standard cells added, removed, resized (another master on
the same instance) and moved. Fill, decap and tap cells and the macros count on neither
side. The goal ``eco_changed_share`` of the ECO's sign-off configuration divides that
sum by the frozen layout's standard cells and holds it to 3%, as the requirements
allow. The frozen layout's count is derived in the same run as the ECO layout's placed
cells less those added plus those removed, which gives the placed cells of the frozen
level's own run (101,710 at release 1.0, 88,886 at release 1.1). The attempts that
decided the count are in runs/eco_budget.rst.
