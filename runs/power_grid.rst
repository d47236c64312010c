Power grid and static IR drop
=============================

The first layout's grid (M5 and M6 straps at 10.8 um, M7 at 21.6 um, M8 and M9 of
1.6 um at 43.2 um) read 18.3% of static drop on VDD and 20.7% on VSS at sign-off,
against 3%. The grid is now derived in doc/plan.rst, section Power, from the
workload's current by region, the kit's resistances and a drop budget by level.

Cause
-----

The drop did not come from the cells of the ingress channel, as first thought. The
sign-off power check gives each delay FIFO register file 6.4 mW from its Liberty
view and adds the 1.0 mW that the limits assume (``power.macro_mw``), so the nine of
them draw 95 mA, 39% of the block's current, from 3% of the core at the west edge.
The cells of the channel between them draw 3.8 mA. Each bump fed the thin M8 and M9
(0.4 ohm a square) at one point, and most of the drop was the spreading from those
points through a mesh of 43.2 um pitch.

Grids tried
-----------

Each grid was judged with the flow's static analysis (``analyze_power_grid``) at
placement, with sign-off's layer resistances, the workload's activity from a run of
the testbench on the placed netlist and one source point a bump, before any layout
was routed. The last rows are sign-off's ``power`` and ``ir`` checks on routed
layouts.

=================================================================== ======== ======== ========
Grid                                                                 Layout   VDD      VSS
=================================================================== ======== ======== ========
first grid                                                           placed   19.35%   19.63%
M8 and M9 of 1.6 um at 5.4 um                                        placed   8.06%    7.67%
and M5 at 5.4 um, a grid of M6 and M7 over the delay FIFO            placed   4.25%    4.82%
M8 and M9 of 2.0 um at 6.0 um, M7 at 10.8 um, FIFO grid at 2.16 um   placed   3.02%    3.37%
the same with the ingress channel capped at 30% density              placed   2.95%    3.34%
the same, routed, one point a bump (sign-off)                        routed   3.13%    3.56%
the same, routed, each bump over its 16 um pad (sign-off)            routed   2.05%    2.25%
=================================================================== ======== ======== ========

The first three grids missed 3% with one point a bump. A single point on M9 puts the
spreading resistance of the bump itself into the block's drop, which a real bump of
about 16 um does not have, since its pad meets every strap of its net under it. The
configuration's feed points therefore stand for each bump's pad: every crossing of
its net's M8 and M9 straps within 16 um (``scripts/bump_points.py``), 180 points a
net for 20 bumps. The routed layout of commit 1909f3f then reads 2.05% (14.3 mV) on
VDD at a macro clock buffer in the ingress channel and 2.25% (15.7 mV) on VSS, at
178.3 mW (``signoff run --only power,ir``, build/signoff_ir1).

Side effects
------------

The density cap of the ingress channel moved 264 ingress data registers out of it,
which took the channel's cell power from 4.0 to 2.7 mW. Global routing of the placed
design ended without overflow, with M7 use up from 13.1% to 15.4%. The placed setup
slack rose from +42.9 to +55.3 ps. On the routed layout the flow's own extraction read
setup +3.1 ps before the fix stage and +12.6 ps after it, against about +40 ps with
the first grid, and the insertion delay rose from 313.1 to 341.4 ps (runs/clock_margin.rst).
