Hand-off views read back into a parent
======================================

The hand-off views of both levels were built by ``make views`` from the final
databases that the flow wrote at commit f54acb2, the frozen level's in
``build/flow/final`` and the ECO level's in ``build/eco/flow/final``. Make was
given ``-o`` for both DEFs and both GDS files, so no stage of the flow ran
again and the GDS views are the flow's own files. The view and read-back
scripts were those of commit 1e83527. ``make views-check`` then
read each level's views back as a parent design would, and
``make views-check-faults`` ran the same read-back on two planted faults.

The parent, ``tests/cases/views_parent.v``, holds the block as its only
instance, ``u_hme``, with every port wired to a parent port of the same name.
``scripts/views_floorplan.tcl`` reads the kit's technology and cell LEFs and
the block's abstract, links the parent, places ``u_hme`` 10.8 um inside a
parent die and compares the block's size and every pin shape with the level's
final DEF. ``scripts/views_timing.tcl`` reads one corner's timing model in a
session of its own and times the parent with ``tests/cases/views_parent.sdc``,
which puts the port budgets of the requirements, section 3, on the parent's
ports. The filter stage, the MAC and the APB master are virtual clocks whose
source latency is the block's mean register arrival at that corner, read from
the arrival file beside the model, so the budgets count from the same edge as
in ``constraints/ports.sdc``.

Floorplan
---------

Both levels gave the same lines::

    views: frozen: block 335.232 x 209.520 um, DEF die 335.232 x 209.520 um
    views: frozen: pins 1162 of 1162 as in the DEF, block placed at 10.8 um in the parent
    views: frozen: pins by side and layer: over M9 2, south M5 107, north M5 2, west M6 530, east M6 521
    views: frozen: floorplan PASS

The two abstracts are identical, file for file. The two pins over the block
are VDD and VSS, eight M9 straps each.

Timing
------

Worst slack of each port group in the parent, in ps, from ``make views-check``.
Every worst path starts or ends on a pin of ``u_hme``, so each one runs
through one of the model's arcs.

================ ========== ========== ========== ==========
Group, check     Frozen, SS Frozen, FF ECO, SS    ECO, FF
================ ========== ========== ========== ==========
Ingress, setup   +242.1     +373.6     +241.5     +373.4
Ingress, hold    +62.9      +29.3      +63.3      +32.8
Egress, setup    +162.0     +286.9     +161.6     +286.5
Egress, hold     +66.3      +27.4      +66.8      +27.7
APB in, setup    +2387.0    +2657.1    +2387.0    +2657.1
APB in, hold     +41.2      +23.7      +41.2      +23.7
APB out, setup   +2666.8    +2817.5    +2666.8    +2817.5
APB out, hold    +161.6     +81.2      +161.6     +81.2
Resets, setup    +1033.4    +983.3     +1033.4    +983.3
================ ========== ========== ========== ==========

The groups time 530 ingress, 521 egress, 48 APB input, 34 APB output and 2
reset ports. The six APB inputs that the block does not read
(``apb_penable``, ``apb_paddr[1:0]`` and ``apb_pprot``) have no arc in the
model. The frozen level's worst egress path at SS, through the model's
clock-to-output arc::

     0.0    0.0 ^ u_hme/clk (tucuman_hme)
   489.2  489.2 ^ u_hme/out_data[490] (tucuman_hme)
     0.0  489.2 ^ out_data[490] (out)
          489.2   data arrival time
   888.9  888.9   clock spine_clk (rise edge)
   232.3 1121.2   clock network delay (ideal)
   -25.0 1096.2   clock uncertainty
  -445.0  651.2   output external delay
   162.0   slack (MET)

The views step prints the block's own port slack, on its netlist and the
flow's extraction with the same constraints as the model. For the frozen
level:

================ ============ ============ ============ ============
Group, check     Block, SS    Parent, SS   Block, FF    Parent, FF
================ ============ ============ ============ ============
Ingress, setup   +221.6       +242.1       +369.3       +373.6
Ingress, hold    +43.9        +62.9        +12.9        +29.3
Egress, setup    +149.5       +162.0       +281.9       +286.9
Egress, hold     +52.0        +66.3        +34.2        +27.4
APB in, hold     +24.4        +41.2        +14.3        +23.7
APB out, hold    +170.2       +161.6       +85.7        +81.2
================ ============ ============ ============ ============

The parent reads between 9 ps less and 21 ps more than the block. Most of
the gain comes from the edge that the budgets count from. The parent counts
from the mean register arrival, 232.3 ps at SS, while the block's constraints
count from the arrival at one reference register, derated like every clock
path, which the ingress path at SS reads as 252.9 ps. The losses on the APB
and FF egress hold checks were not analysed. The block's own ingress hold at
FF, +12.9 ps, is the least port margin.

Two settings of the parent's constraints were found on the way:

* With ideal clocks, the timing tool takes the model's clock tree insertion
  back out of every arc, and the first read-back gave -129.4 ps of egress
  hold and +30.3 ps of ingress setup at SS. The parent therefore propagates
  ``clk`` and ``pclk``.
* The model writer leaves the 5% derate of the block's constraints out of the
  clock-to-output arcs and keeps it in the setup and hold checks. The arc to
  ``out_data[490]`` read 465.9 ps in the model and 489.0 ps in the block. A
  model written from the same constraints without their derates had the same
  clock-to-output tables and a setup check of 10.4 ps in place of 34.5 ps, at zero slew, at
  ``in_data[483]``. The parent derates the model's cell delays by 0.95 and
  1.05, after which the arc reads 489.2 ps.

Planted faults
--------------

``make views-check-faults`` reads back two copies of the frozen views, each
with one file changed, and exits 0 only if both read-backs fail. With
``in_sop`` taken out of the abstract::

    views: missing_pin: pins 1161 of 1162 as in the DEF, block placed at 10.8 um in the parent
    views: missing_pin: pin in_sop is not in the abstract
    views: missing_pin: FAIL

With the fast corner's arrival file moved 400 ps later, which stands for a
filter stage and MAC clocked late::

    views: late_spine fast: ingress max slack -26.4 ps
    views: late_spine fast: egress min slack -372.6 ps
    views: late_spine fast: apb_out min slack -318.8 ps
    views: late_spine fast: worst slack below zero
    views: late_spine fast: FAIL

Both scripts also stop on a missing view. This was run once by hand on the
fault copies, with the fast model and the shift SDC deleted::

    views: late_spine fast: view tucuman_hme_fast.lib is missing
    views: missing_pin: view tucuman_hme_shift.sdc is missing

Each ended with exit status 1, and each clean read-back passed.

Not checked
-----------

The read-back uses the abstracts, the timing models and the arrival files.
The GDS, netlist, SPEF and SDC views are only checked to be present. The
frozen mode SDC views were loaded once by hand onto the netlist view, with the
slow SPEF view, and no constraint matched nothing. The models hold mode
``func`` alone, so the scan ports are not timed at a parent. The figures rest
on the flow's extraction, which the SPEF views of both corners carry, and not
on sign-off's. The frozen GDS in the flow's folder was streamed before the
last write of the DEF beside it, and the views were made without streaming it
again.

Views of the signed-off layouts
-------------------------------

``make views`` and ``make views-check`` were run again on the layouts of commit 79a41d9,
which both whole sign-off runs passed (runs/signoff_final.rst). Both levels' floorplan
checks pass (335.232 x 209.520 um, 1,162 of 1,162 pins as in the DEF) and no timing
check fails. Worst slack at the parent, in ps:

================ ========== ========== ========== ==========
Ports, check     Frozen SS  Frozen FF  ECO SS     ECO FF
================ ========== ========== ========== ==========
Ingress, setup   +81.8      +291.1     +81.5      +290.9
Ingress, hold    +37.2      +24.8      +65.3      +37.7
Egress, setup    +211.5     +312.9     +211.6     +312.9
Egress, hold     +54.5      +16.5      +54.4      +16.5
APB in, setup    +2395.4    +2659.1    +2395.9    +2658.6
APB in, hold     +64.0      +34.6      +64.0      +34.6
APB out, setup   +2679.2    +2813.2    +2679.1    +2813.4
APB out, hold    +147.1     +77.2      +147.1     +77.2
Reset, setup     +1046.6    +988.3     +1046.6    +988.3
================ ========== ========== ========== ==========

The mean register arrival of ``clk`` that the views give is 259.8 ps at SS and 177.0 ps
at FF on the frozen level, and 260.2 ps and 177.2 ps on the ECO level. That of ``pclk``
is 250.1 ps and 149.7 ps on both.

Views of release 1.0
--------------------

``make views`` and ``make views-check`` ran in the clone of release 1.0 (commit
a907c63) after its release runs, on the layouts that those runs passed
(runs/release.rst), and ended with exit status 0 after 50 s. Both floorplan checks
pass (1,162 of 1,162 pins as in the DEF), and no timing check fails. The frozen
level's figures equal those of commit 79a41d9 above, since its layout is the same. The
ECO level's worst slack at the parent, in ps:

================ ========== ==========
Ports, check     ECO SS     ECO FF
================ ========== ==========
Ingress, setup   +81.6      +291.0
Ingress, hold    +37.4      +24.9
Egress, setup    +211.6     +312.9
Egress, hold     +54.5      +18.4
APB in, setup    +2395.4    +2659.1
APB in, hold     +64.0      +34.6
APB out, setup   +2679.2    +2813.2
APB out, hold    +147.1     +77.2
Reset, setup     +1046.6    +988.3
================ ========== ==========

The mean register arrival of ``clk`` on the ECO level is 260.0 ps at SS and 177.1 ps at
FF, and that of ``pclk`` 250.1 ps and 149.7 ps. The planted faults were not run again.

Views of release 1.1
--------------------

``make views`` and ``make views-check`` ran in the working tree on the layouts of
release 1.1 (commit 9c95692), whose final DEF and SPEF files have the same SHA-256 sums
as those of the release clone (runs/release.rst, Release 1.1), with ``FLOW_THREADS=2``
beside the release runs. The GDS copies differ from the clone's in their bytes, since
each stream writes its own time into the file. Both ended with exit status 0. Both
floorplan checks pass (1,162 of 1,162 pins as in the DEF), and no timing check fails.
Worst slack at the parent, in ps:

================ ========== ========== ========== ==========
Ports, check     Frozen SS  Frozen FF  ECO SS     ECO FF
================ ========== ========== ========== ==========
Ingress, setup   +236.5     +367.4     +236.4     +367.3
Ingress, hold    +27.4      +21.4      +27.7      +21.6
Egress, setup    +194.5     +298.5     +194.3     +298.4
Egress, hold     +64.9      +30.2      +65.1      +30.4
APB in, setup    +2388.2    +2658.3    +2388.2    +2658.5
APB in, hold     +26.4      +14.0      +26.4      +14.0
APB out, setup   +2701.0    +2819.7    +2701.0    +2819.7
APB out, hold    +138.1     +77.6      +138.2     +77.6
Reset, setup     +1035.5    +981.2     +1035.5    +981.2
================ ========== ========== ========== ==========

The mean register arrival of ``clk`` that the views give is 260.0 ps at SS and 178.1 ps
at FF on the frozen level, and 260.3 ps and 178.3 ps on the ECO level. That of ``pclk``
is 236.0 ps and 142.0 ps on both. The block's own analysis in the same runs (flow's
extraction, no driving cell at the ports) reads the least hold slack at FF: ingress
+3.0 ps and APB input +4.3 ps on the frozen level. The planted faults were not run
again.

Views of the 1.2 GHz grade
--------------------------

``make views`` wrote the grade's views under build/views/grade in the working tree, on
the grade's first layout (commit 1023d80, runs/speed_grade.rst), with the period file
read ahead of the model constraints, and ``make views-check`` read them back into the
parent, whose constraints take the same period of 833.3 ps. The mode SDC files carry
``create_clock -period 833.3`` for ``clk``. The floorplan check passes (1,162 of 1,162
pins as in the DEF), and no timing check fails. Worst slack at the parent, in ps:

================ ========== ==========
Ports, check     Grade SS   Grade FF
================ ========== ==========
Ingress, setup   +189.2     +307.8
Ingress, hold    +50.4      +24.9
Egress, setup    +90.4      +221.0
Egress, hold     +72.5      +31.1
APB in, setup    +2438.8    +2675.6
APB in, hold     +23.4      +13.9
APB out, setup   +2683.5    +2823.0
APB out, hold    +133.6     +72.5
Reset, setup     +986.6     +928.4
================ ========== ==========

Egress setup at SS falls from +194.3 ps on release 1.1's ECO level to +90.4 ps, 48.3 ps
more than the 55.6 ps of the shorter period. The egress paths of the new layout were
not compared with the old ones, so the cause of the difference is not known. The mean register arrival of ``clk`` is 258.1 ps at SS and
175.3 ps at FF, and that of ``pclk`` 231.7 ps and 140.1 ps. The block's own analysis
(flow's extraction, no driving cell at the ports) reads the least hold slack at FF:
ingress +4.5 ps and APB input +5.5 ps. The planted faults were not run on the grade.

Views of release 1.2.1
----------------------

``make views`` (with ``FLOW_THREADS=4``) and ``make views-check`` ran in the working
tree on the layouts of commit 4016905, whose three final DEF and SPEF files have the
same SHA-256 sums as those of the release clone (runs/release.rst, Release 1.2.1). They
took 156 s and a few seconds, beside the release clone's ``make signoff``, and both
ended with exit status 0. All three floorplan checks pass (1,162 of 1,162 pins as in
the DEF), and no timing check fails. Worst slack at the parent, in ps:

================ ======== ======== ======== ======== ======== ========
Ports, check     Frozen   Frozen   ECO SS   ECO FF   Grade    Grade FF
                 SS       FF                         SS
================ ======== ======== ======== ======== ======== ========
Ingress, setup   +267.8   +378.3   +267.5   +378.2   +208.0   +321.5
Ingress, hold    +35.2    +15.6    +35.5    +17.1    +42.8    +20.7
Egress, setup    +207.4   +311.8   +207.3   +311.7   +149.8   +246.6
Egress, hold     +72.2    +30.6    +72.2    +30.7    +71.4    +35.7
APB in, setup    +2371.1  +2646.4  +2371.0  +2646.4  +2397.1  +2651.6
APB in, hold     +38.9    +24.6    +38.9    +24.6    +62.8    +35.3
APB out, setup   +2704.9  +2824.1  +2704.9  +2824.1  +2717.3  +2837.7
APB out, hold    +132.7   +70.6    +132.7   +70.6    +139.9   +72.2
Reset, setup     +1043.6  +984.0   +1043.6  +984.0   +995.4   +931.2
================ ======== ======== ======== ======== ======== ========

The mean register arrival of ``clk`` that the views give is 268.6 ps at SS and 181.8 ps
at FF on the frozen level, 268.9 ps and 181.9 ps on the ECO level and 255.0 ps and
172.4 ps on the grade. That of ``pclk`` is 253.4 ps and 152.2 ps on the 1.125 GHz levels
and 240.4 ps and 143.1 ps on the grade. The block's own analysis in the same runs (flow's
extraction, no driving cell at the ports) reads the least hold slack at FF: ingress
+4.2 ps, +13.0 ps and +4.8 ps on the frozen, ECO and grade levels, and APB input
+13.4 ps, +13.4 ps and +25.2 ps.

The views of the layouts of commit cfedbd7, whose fix stage chose the port reference
before extraction, had read the frozen level's own ingress hold as -5.3 ps at SS and
-3.7 ps at FF, and sign-off had failed ingress hold there by 1.3 ps (runs/release.rst,
Release 1.2.1). The planted faults were not run again.
