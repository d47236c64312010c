First netlist of the full RTL
=============================

This run took the first complete RTL (the top level of commit 67b0888 with
the units as they then stood in the working tree) through synthesis, the
floorplan, the scan swap, the power grid, global placement and placement
repair, at 1.125 GHz from the start.

Size
----

Synthesis gave 74,258 cells, 17,085 of them registers, with 11,054.5 um2 of
standard cells by their LEF views. Buffers and inverters make up 14,760 of the
cells, so the logic proper is about 59,500 cells.

================== ======== ================================
Part               Flops    Planned cells (architecture plan)
================== ======== ================================
Parse units, 4     5,556    18,000
Data path          4,858    25,000
Resolver           4,438    5,500
Ingress            1,445    2,500
APB bridge, core   790      1,500
registers, resets
================== ======== ================================

The count is well above the plan's 52,500 (1.41 times), but the excess is
not in the parse units. The resolver alone holds 4,438 flops against the
2,200 of its planned hand-off buffer, and the data path's stages are as large
as planned. Three parse units would remove about a quarter of the units'
share, some 6,000 cells, and leave the block near 68,000, still far from
50,000, while cutting the step rate from 4 to 3 against the 2.6 needed. The
netlist is within the sign-off ceiling (100,000 cells, and 1.5 times that for
the synthesized netlist), so ``NUM_PARSE_UNITS`` stays at 4.

Floorplan
---------

The outline was computed from this netlist at 52% (see the floorplan
document): a core of 328.320 x 205.200 um, 51.6% used at the start. The south
band under the unit columns came out 64.8 um tall, the east region 107 um
wide.

Placement and timing
--------------------

Timing is at SS (0.63 V, 100 C) with both corners loaded, 5% derates early and
late on cells and nets, 10% on the SRAMs, 25 ps setup uncertainty and ideal
clocks.

=============================== ==================
Figure                          After repair
=============================== ==================
Setup WNS, clk                  +59.6 ps
Setup TNS                       0
Cell area                       13,344 um2
Utilization (cells and macros)  55.0%
SLVT share                      12.0% of cells
Placement density overflow      0.099
Routing estimate, top 5%        0.97 H, 1.03 V of capacity
=============================== ==================

Global placement met the clock before repair but for 8 endpoints (-58 ps, in
the parse units' context registers). Repair resized 14,022 cells, 8,161 of
them by threshold, and ended with no failing endpoint. The worst paths are::

    u_resolver.select_mask_end[58]/D              59.63 (MET)
    gen_unit[2].u_parse_unit.select_fail/D        61.86 (MET)
    u_datapath.patch[26]/D                        62.86 (MET)
    gen_unit[3].u_parse_unit.select_fail/D        62.94 (MET)

The header step loop, by stage, in each unit:

====== =========================== ============================ ============================
Unit   Stage 1: macro read,        Stage 2: compares, length,   Stage 3: grant and address
       field selects               next state and offset        drive to the macros
====== =========================== ============================ ============================
0      75.5 ps                     141.9 ps                     85.8 ps
1      64.3 ps                     140.2 ps                     111.9 ps
2      70.3 ps                     139.3 ps                     120.1 ps
3      68.3 ps                     100.0 ps                     113.2 ps
====== =========================== ============================ ============================

Stage 1 is the tightest, because it starts with the macro's clock-to-output
(287 ps with its 10% derate) and ends after the 32:1 field selects. Stage 3
starts from the context ages, through the least-slack grant, to the address
pins of all three macros.

What limits timing at this point is the macro read in stage 1 of the step
loop, and the resolver's and patch stage's selects, each about 60 ps from the
clock. None of this includes the clock tree, whose insertion delay and skew
will move these figures.

Not checked
-----------

Hold was not repaired on purpose before the clock tree, yet the repair padded
124 SRAM write-data pins that missed hold by up to 15 ps with ideal clocks
(168 buffers). The grid left 63 M5 to M6 vias out where an M6 strap meets the
edge between two stacked macros (PDN-0110); the strap is joined elsewhere.
Static IR drop was not analysed.
