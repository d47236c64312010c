Speed grade of 1.2 GHz
======================

The 1.2 GHz speed grade ``tucuman_hme_1g2`` is a third level of the block. It carries
the released function, the frozen RTL with the fill-byte patch, synthesized and laid
out afresh at a core period of 833.3 ps, against the 888.9 ps (1.125 GHz) at which
releases 1.0 and 1.1 were signed off. The level sets the core period in
constraints/period_1g2.sdc ahead of the mode's own constraints, and the bounds of the
clock crossings and of the reset inputs follow it. The APB clock, the port budgets and
the margins stay as they are. This record starts from the baseline, which shows where
release 1.1's layouts fall short at the new period before anything is changed. The
closure runs follow it.

Baseline
--------

Runs
~~~~

``scripts/period_paths.tcl`` was run with the layout tool on the final databases of
release 1.1 (commit 9c95692, rebuilt in a fresh clone) with sign-off's SS extraction
of the ``make signoff`` run of that release (``parasitics/SS.spef`` of each level).
It times setup at the slow corner in mode ``func`` with the margins of
constraints/ports.sdc and lists every endpoint under a slack threshold, each with its
start point and class, and writes the worst path of each class and the worst from
another start point in full. For example::

    PATHS_DB=.../eco/flow/final/tucuman_hme.odb \
    PATHS_SPEF=.../signoff/tucuman_hme_eco/parasitics/SS.spef \
    PATHS_PERIOD=constraints/period_1g2.sdc PATHS_SLACK=0 PATHS_OUT=build/period_paths/eco_833

=============== =============== ========== ========== ===================
Run             Level           Period     Threshold  Endpoints listed
=============== =============== ========== ========== ===================
``eco_833``     ECO             833.3 ps   0 ps       39
``frozen_833``  frozen          833.3 ps   0 ps       3
``eco_889``     ECO             888.9 ps   +55.6 ps   39
``frozen_889``  frozen          888.9 ps   +55.6 ps   3
=============== =============== ========== ========== ===================

The port budgets are fixed in ps and the crossing and reset bounds equal the core
period, so every slack of a path on ``clk`` or across to it moves by exactly 55.6 ps
between the two periods. The lists of
``eco_833`` and ``eco_889`` hold the same endpoints, with slacks 55.6 ps apart. Two
more runs of the script with a threshold of +45 ps at 833.3 ps (``eco_833_45`` and
``frozen_833_45``) gave the endpoints just short of failing.

Classes are taken from instance names, the first match winning. A crossing runs
between ``clk`` and ``pclk``, an egress path ends at an ``out_*`` port and an
ingress path starts at an ``in_*`` port. A parse step runs from a window bank or the
state table of a parse unit to a register of the same unit, and an SRAM input ends on
a macro pin. A patch path ends at ``u_datapath.patch`` or ``u_datapath.out_data``,
the patch stage of edges 39 and 40. Everything else is other.

Failing endpoints at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ============== ============== ================ ==============
Class          ECO, failing   ECO, worst     Frozen, failing  Frozen, worst
               (``eco_833``)  (ps)           (``frozen_833``) (ps)
============== ============== ============== ================ ==============
parse step     1              -4.2           1                -4.2
patch          29             -18.5          2                -1.0
egress         0              +125.9         0                +128.9
ingress        0              +163.1         0                +161.1
SRAM input     0              +26.5          0                +26.5
crossing       0              +469.2         0                +469.2
other          9              -10.6          0                +4.2
all            39             -18.5          3                -4.2
============== ============== ============== ================ ==============

The worst slacks of the classes that pass come from two more runs with a threshold
of 1,000 ps (``eco_833_wide`` and ``frozen_833_wide``). Of the 29 patch endpoints of
the ECO level, 26 are bits of ``patch[0]`` to ``patch[31]``, the length terms of the
checksums, which the fill-byte change now fills with the fill byte. The other three
are ``out_data[237]``, ``[269]`` and ``[301]`` of the egress register, from
``patch[39]``, and the frozen level's two patch endpoints are ``out_data[269]`` and
``[301]``. The nine others of the ECO level are seven of ``fine_data[32]`` to ``[39]``,
behind the ECO's fill-byte multiplexer, and ``u_resolver.select_strip_start[6]`` and
``[7]``. On the ECO level 80 patch, 64 other and 5 parse-step endpoints are under
+20 ps (``eco_833_45``).

Paths
~~~~~

Two paths of each failing class of ``eco_833``, in ps. The parse step has one failing
endpoint, so its second path is the next one, from ``eco_833_45``. Launch clock is
the late arrival at the start point's clock pin, capture clock the early arrival at
the endpoint's less the period, and logic the cells and wires after the start point.
Every path also pays the 25 ps of setup uncertainty.

============================================ ======= ======= ============ ======= ===== ===== ======
Path                                         Launch  Clock   Logic        Capture CRPR  Setup Slack
                                             clock   to out  (cells)      clock
============================================ ======= ======= ============ ======= ===== ===== ======
unit 1 state table to ``select_key[0]``      296.4   239.8   497.8 (11)   252.5   4.2   35.2  -4.2
unit 0 state table to                        295.8   239.8   513.1 (11)   251.5   15.8  19.2  +7.7
``select_length_byte[7]``
``fine_low_present[2]`` to ``patch[4]``      299.8   103.6   678.4 (21)   254.8   26.6  26.3  -18.5
``fine_sop`` to ``patch[28]``                301.1   51.5    725.0 (23)   254.2   22.4  24.5  -17.2
``coarse_beat[1]`` to ``fine_data[37]``      299.1   62.7    710.5 (21)   256.6   22.4  25.6  -10.6
resolver ``read_state[17]`` to               283.8   93.8    678.9 (20)   258.6   11.6  28.1  -6.0
``select_strip_start[6]``
============================================ ======= ======= ============ ======= ===== ===== ======

The parse step starts with the macro read (239.8 ps with the 10% derate), and the
macro's clock pin is reached 43.9 ps later than the capture register's, with only
4.2 ps of that on a common path. The path into ``patch[4]`` ends in three cells that
the ECO added (``eco26470``, ``_127158__eco26471`` and ``eco26283``), 84 ps with their
wires. On the frozen level ``patch[4]`` and ``patch[28]`` read +33.9 and +15.5 ps at
833.3 ps, and ``select_strip_start[6]`` +7.5 ps from another start point
(``frozen_833_45``).

Endpoints under +55.6 ps at 888.9 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ==================== ====================
Class          Frozen               ECO
               (``frozen_889``)     (``eco_889``)
============== ==================== ====================
parse step     1                    1
patch          2                    29
other          0                    9
the rest       0                    0
all            3                    39
worst (ps)     +51.4                +37.1
============== ==================== ====================

Against sign-off
~~~~~~~~~~~~~~~~

Sign-off read +51.6 ps frozen and +37.8 ps ECO (``report.json`` of the release 1.1
run), and the script reads 0.2 and 0.7 ps less. At some endpoints the gap is far
larger. The layout tool times the inputs of a gate that carry one signal as switching
together, which adds 6.8 ps to the 47.4 ps table delay (before the derate) of one
``AO332x1`` on the fine data path, and sign-off's timer takes them one by one.
OpenROAD's timer, which sign-off runs, was also run outside the project's scripts on the
final DEF files with the same libraries, constraints and extraction, and so was a copy
of the script with the inputs timed one by one. Both agree with sign-off's reports to 0.1 ps and with each
other to 0.2 ps at every endpoint of the lists at 833.3 ps. Neither is kept in the
repository. They read up to 14.9 ps more than the script at the fine data endpoints
and up to 9.3 ps more on the patch paths.

================================= ============== ==================
Figure at 833.3 ps                Script         Inputs one by one
================================= ============== ==================
ECO, failing endpoints            39             29
ECO, patch                        29, -18.5 ps   26, -17.8 ps
ECO, other                        9, -10.6 ps    2, -5.5 ps
ECO, parse step                   1, -4.2 ps     1, -4.1 ps
frozen, failing endpoints         3              2
frozen, patch                     2, -1.0 ps     1, -0.1 ps
================================= ============== ==================

The fill-byte multiplexer's endpoints pass by sign-off's timing (+4.3 ps at worst),
but the flow's repair times as the script does and will see them fail.

Where the time must come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's estimates (Tucuman-HME plan, section Timing at 833.3 ps), 4.0 ps on the
parse step and 17.8 ps on the ECO's patch path, are sign-off's slacks at 888.9 ps less
55.6 ps. They equal what sign-off's timer reads at 833.3 ps (-4.1 and -17.8 ps), and
the script reads -4.2 and -18.5 ps. The parse step needs its time on one path alone,
since the next endpoint has +7.7 ps, and the clock of its state table arrives 43.9 ps
after that of the capture register. The patch stage needs 17.8 ps on the length
terms, at 24 bits by sign-off's timing and 26 by the script. The frozen level, without
the fill byte, has +33.9 ps at ``patch[4]``.

Two groups were not in the estimates. The ECO level's ``select_strip_start[6]`` and
``[7]`` fail by 5.5 and 1.2 ps by sign-off's timing, where the frozen level has
+7.5 ps. The egress register behind the patch lanes (``out_data[269]`` and ``[301]``)
fails on both levels, by up to 1.4 ps by the script and 0.5 ps by sign-off's timing.
The egress ports keep +125.9 ps on the ECO level and +128.9 ps on the frozen level
(``eco_833_wide`` and ``frozen_833_wide``), against the plan's +139 ps, which came from the hand-off views read into a parent.

Hold, the TT and FF corners, mode ``shift`` and a sign-off run at 833.3 ps were not
part of the baseline.

First layout at 833.3 ps
------------------------

The first run of the grade changed nothing but the period. Synthesis read the period
file ahead of the mode's constraints, and the floorplan, pin places, placement, clock
tree, scan restitch and hold repair of release 1.1 ran as they are, from
``make grade-final`` at commit 1023d80. Synthesis with the fill byte inside needed
about the cells of the 1.125 GHz ECO level, and the stages read setup as below on the
flow's own timer and extraction.

================== ============ ============ ============================================
Stage              Setup (ps)   Hold (ps)    Figures
================== ============ ============ ============================================
synthesis          +3           not timed    75,035 cells, 10,643 um2 of standard cells
                                             (10,620 at the 1.125 GHz ECO level, +0.2%)
floorplan                                    utilization 51.9% at the start (52.3% by the
                                             floorplan check, every instance
                                             of the floorplan DEF)
placement          +18.7                     after repair, no setup miss
clock tree         +24.5        +5.6
global and         +17.8        +0.1
detailed route
fix                +32.2        +10.1        89,960 cells, SLVT 14.4%, 56.3% utilization
================== ============ ============ ============================================

Synthesis names the path from ``fine_low_present`` to ``patch[6]`` as its latest, the
one that the baseline found 18.5 ps short on the ECO's layout. Made afresh with the
fill byte in the netlist, it is no longer among the worst. The congestion map of the
placed grade shows the channels between the parse units' macro columns as the hot
spots, as at release 1.1, and the router ended with no violation. The layout picture
(``runs/layout_grade.png``, written by ``scripts/layout_picture.py``) has the regions
of the frozen level.

Since this layout met the period with the release 1.1 flow, none of the means that the
plan lists for the parse step and the patch stage was tried: no placement of the
parse units' step logic against their macros, no region for the patch stage and the
egress registers, no cell choice of the grade's own and no RTL change. The grade has
no timing patch and no settings file of its own.

Sign-off of the first layout
----------------------------

The whole sign-off of this layout (``signoff run signoff/tucuman_hme_1g2.toml -j 8``,
35 minutes) passed 28 checks and failed one: ``record``, since runs/signoff.csv had no
row for the grade until a run with ``--record``. The project's target checks ran on
the same layout, the clock check on sign-off's SS extraction.

======================================== ==================== ==========================
Figure                                   Grade                1.1 ECO level at 888.9 ps
======================================== ==================== ==========================
setup, func, SS                          +39.7 ps             +37.8 ps
hold, both modes and all corners         +7.9 ps (FF)         +7.8 ps (FF)
insertion delay, SS                      314.1 ps             316.1 ps
skew, SS                                 44.1 ps              45.3 ps
static IR drop, VDD and VSS              2.03%, 2.28%         1.89%, 2.04%
standard-cell area                       13,940.2 um2         13,977.0 um2
standard-cell power at the workload      33.80 mW             32.03 mW
total power, of it macros                187.4 mW, 153.6 mW   176.1 mW, 144.1 mW
SLVT share                               14.4%                11.9%
hold buffers (scan, functional, ports)   5,454 (114, 5,218,   5,833
                                         122)
scan chains                              8 of 2,160 or 2,161  8, chain 7 of 2,209
                                         flops, shift passes
pins against release 1.0's list          1,162 equal          1,162 equal
DRC, default draw                        0 markers            0 markers
======================================== ==================== ==========================

The standard-cell power is the power check's total less the macros' share, on the
workload, whose traffic is paced in cycles and so runs 6.7% faster at 1.2 GHz. The
macro share includes the assumed macro power scaled to the clock. The equivalence
proof of the final netlist against the patched RTL (``make grade-equivalence-final``)
and the shift simulation of all eight chains passed, as did the grade's bench through
sign-off (``--only lock,design,bench``, the twelve runs of the ECO level's list, latency
40 cycles with a spread of 0, 100% carried) and ``make grade-early``.

Worst setup endpoint of each class on sign-off's SS extraction, by
``scripts/period_paths.tcl`` (the layout tool's timer, which reads up to 2.1 ps less
than sign-off's here).

============ ============ =====================================================================
Class        Slack (ps)   Endpoint, from
============ ============ =====================================================================
parse step   +37.6        ``gen_unit[3].u_parse_unit.select_key[8]``, from the state table
other        +39.6        ``u_datapath.masked_sum[18]``, from ``fine_data[137]``
patch        +46.5        ``u_datapath.out_data[281]``, from ``masked_sum[62]``
SRAM input   +64.6        window bank 0 address of unit 2, from ``held_valid``
egress       +79.9        ``out_data[12]``
ingress      +174.2       ``u_ingress.second_write``, from ``in_sop``
crossing     +463.6       ``u_core_registers.entry_data[39]``, from ``data_words[39]``
============ ============ =====================================================================

DRC draws
---------

Sign-off's drc check runs the kit's deck on 143 of the die's 714 windows, drawn by its
seed. The whole sign-off run of ``tucuman_hme_1g2`` (``build/signoff/tucuman_hme_1g2``)
ran the default draw. Six more draws ran on the same layout, the final DEF and GDS of
commit 4e70067 in the working tree's ``build/grade/flow/final``, with seeds 2, 3, 4, 5,
10 and 11, two at a time beside other sign-off runs::

    signoff run signoff/tucuman_hme_1g2.toml --only drc --seed N --out build/so_drc_grade_sN -j 4

Each draw's drc check took 1,236 to 1,319 s. The DEF and GDS sums in every draw's
``report.json`` equal those of the whole run (007d3265... DEF, d6a8de0d... GDS), so
all seven draws judged one layout. ``scripts/drc_windows.py``, unchanged, tells the
windows apart by their contents and counts them as for release 1.1::

    $PYTHON_EXE scripts/drc_windows.py 714 build/signoff/tucuman_hme_1g2 build/so_drc_grade_s{2,3,4,5,10,11}

=========== =================================== ============ ======== ================
Draw        Run                                 New windows  Markers  Stock markers,
                                                                      not judged
=========== =================================== ============ ======== ================
whole run   ``build/signoff/tucuman_hme_1g2``   143          0        166,879
seed 2      ``build/so_drc_grade_s2``           81           0        167,174
seed 3      ``build/so_drc_grade_s3``           51           0        168,248
seed 4      ``build/so_drc_grade_s4``           37           0        166,737
seed 5      ``build/so_drc_grade_s5``           22           0        166,401
seed 10     ``build/so_drc_grade_s10``          26           0        168,345
seed 11     ``build/so_drc_grade_s11``          17           0        166,689
all                                             377 of 714   0
=========== =================================== ============ ======== ================

Every draw's drc check passed its three items, the GDS against the database and the
deck of 258 rules, with no marker. The log of each of its 143 windows ends with the
deck finished. The draws' verdict is partial, since only drc ran. The stock markers
lie in the 14 rules that stock blocks break too, and in a fifteenth, GATE.ACTIVE.S.4,
in the whole run and the draws of seeds 3, 4, 5 and 10. Sign-off does not judge them.

The seven draws cover 377 of the 714 windows, and 337 windows were not checked by the
deck. Release 1.1's overlap repeats. Seven even draws of a fifth of the die would
leave about 150 windows unchecked, and the same seeds left 336 on release 1.1's frozen
layout (Releases, section Release 1.1, DRC draws). The new windows per draw are close
to that layout's, and the union is what seven draws from some 395 windows alone would
give. Sign-off's routing check of the whole run, with 0 rule violations and 0 shorts,
covers the whole die.

All six seeds were run, and none was left out. No other seed was drawn.
