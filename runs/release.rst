Releases
========

Each release is the layouts of one commit. ``make signoff SIGNOFF_FLAGS=--record`` ran
in a fresh clone of main at that commit with the build folder empty, and
``signoff run --release`` followed on each configuration in the same clone, one after
the other, with ``--out build/release/NAME`` so that the first run's reports stayed.
Each section says what else ran on the machine meanwhile.

Release 1.2.1
-------------

Release 1.2.1 is the layouts of commit 4016905. It carries the ingress change of commit
5711e57, under which a write of state entry 0 completes while a frame starts in every
cycle (runs/command_bound.rst), at all three levels, laid out afresh from the changed
RTL by the flow of release 1.2 with two changes to its fix stage, below. The runs
below ran in fresh clones of main.

First make signoff, at cfedbd7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit cfedbd7 (the RTL
change with release 1.2's flow) built the three levels in 10 minutes. The frozen
level's sign-off then failed two checks::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 21 pins over; worst gen_unit[1].u_parse_unit.u_held_gate.u_cell/SE 0.3726 ns (at most 0.32), load_slew24933/A 0.3708 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001259 ns (at least 0), in_data[318] to u_ingress.beat_data[318]$_DFF_P_/D; 5 of 38788 endpoints miss, by 0.003323 ns in all

Every other check that had run passed (lvs, equiv, rtl, bench, coverage, crossings,
macros, power, ir, gatesim and routing among them), and the run was stopped before the
ECO level's and the grade's sign-off. The layout tool's timer, loaded with the same
layout and sign-off's SS extraction, read both faults differently:

- Hold. The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival`` in constraints/ports.sdc). The fix stage chose it when it opened
  the database, before any extraction, and took ``u_datapath.fifo_data[18]`` at
  181.6 ps at FF. Sign-off, on its extraction, took a register at 173.4 ps, so the
  ingress path from ``in_data[318]`` that the fix stage read at +10.4 ps failed by
  1.3 ps. With ``constraints/ports.sdc`` read again after extraction, the flow's timer
  read the same path at +2.8 ps and the worst hold of the layout at +2.5 ps.
- Slew. Mode ``func`` holds ``scan_en`` at 0, and the layout tool's timer gives the
  output of a gate behind a constant no slew, so it read 72 ps at the SE pins of net
  ``net151`` (a ``BUFx2`` driving 57 fF over some 150 um), against sign-off's 373 ps.
  With the case analysis taken off, it read 372 ps, as sign-off does.

Commit 4016905 reads the port budgets again after the first extraction of the fix
stage (and of the ECO's), and repairs slew and capacitance once more after the fix with
``scan_en`` free. On the new layouts, sign-off's parasitics, corners, slack, electrical
and clocks checks alone (``--only``, in the working tree) passed at all three levels
before the make call below began. The flow's fix stage added 645 hold buffers to the
frozen level and 150 to the grade after the budgets were read again, and its pass with
``scan_en`` free inserted one buffer on the frozen level.

make signoff
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4016905 took 120
minutes (16:58 to 18:58) and ended with exit status 0::

    SIGNOFF PASS tucuman_hme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tucuman_hme_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tucuman_hme_1g2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone was made under /var/cache, where no locked files lie beside it, so ``lock``
was not applicable; it was then moved beside them for the release runs, whose ``lock``
checks passed. Beside the make call ran the CI command on another clone (its first 14
minutes), sign-off's clock, slack and electrical checks on the working tree's layouts
(its first 20 minutes), ``make views`` and, from 17:54, one DRC draw of four threads a
level in the working tree. The final DEF and SPEF files of the clone have the same
SHA-256 sums as those of the working tree, on which the views and the DRC draws were
taken:

========== ====================== ======================
Level      DEF SHA-256            SPEF SHA-256
========== ====================== ======================
frozen     bed2721d75632068...    8c78e99b7ce4fe27...
ECO        099f073708ff65f8...    1add3b0734738c6c...
grade      56e8a25da606de94...    6f5e7ced4df5e374...
========== ====================== ======================

=================================== ================== ================== ==================
Item                                Frozen             ECO                Grade
=================================== ================== ================== ==================
setup, func, SS                     +24.5 ps           +24.5 ps           +23.0 ps
hold, SS / TT / FF, both modes      +21.8 / +11.4 /    +22.2 / +13.4 /    +25.1 / +15.5 /
                                    +7.0 ps            +7.4 ps            +7.2 ps
shift setup, SS                     +803 ps            +803 ps            +768 ps
port skew, clk at SS                23.1 ps            23.4 ps            15.9 ps
clock slew, TT                      45.0 ps            45.0 ps            39.6 ps
static IR drop, VDD / VSS           2.17% / 2.11%      2.16% / 2.08%      1.92% / 2.47%
power (of it macros)                175.2 (143.9) mW   175.5 (143.9) mW   187.7 (153.3) mW
standard-cell power                 31.34 mW           31.65 mW           34.38 mW
standard-cell area                  13,648.4 um2       13,787.8 um2       14,118.4 um2
placed cells                        87,446             88,663             91,257
ECO changed cells                                      1,389, 1.59%
routing, LVS                        pass               pass               pass
DRC, 143 of 714 windows             0 markers          0 markers          0 markers
coverage, lines / branches          99.7% / 98.9%      99.7% / 98.9%      99.7% / 98.9%
mutants, general / control          29 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
=================================== ================== ================== ==================

The worst setup path of both 1.125 GHz levels runs from ``gen_unit[1]``'s state-table
macro to ``select_key[3]``, and that of the grade from ``gen_unit[3]``'s to
``select_length_byte[0]``. The ECO's changed cells are 1,295 added, 78 removed, 14
resized and 2 moved. The goals of the three configurations passed (area, power, changed
cells, latency, spread, carried share, outline, and the grade's hold of at least
+5 ps). The project's target checks in the same make call:

=================================== ================== ================== ==================
Script                              Frozen             ECO                Grade
=================================== ================== ================== ==================
``scripts/scan_shift``              8 chains, 17,228   8 chains, 17,284   8 chains, 17,284
                                    flops, pass        flops, pass        flops, pass
``scripts/clock_targets.tcl``       318.4 ps, 45.6 ps  319.4 ps, 46.6 ps  301.8 ps, 40.7 ps
(insertion, skew; SS)
``scripts/cell_share.tcl``          SLVT 13.2%,        SLVT 13.3%,        SLVT 9.3%,
                                    routed 55.9%       routed 56.1%       routed 56.6%
``scripts/hold_buffers.tcl``        5,409 (177 scan,   5,421 (179 scan,   6,524 (109 scan,
                                    5,075 functional,  5,085 functional,  6,283 functional,
                                    157 ports)         157 ports)         132 ports)
``scripts/compare_pins.py``         1,162 equal        1,162 equal        1,162 equal
``scripts/check_floorplan.tcl``                        pass               52.4% at the start,
                                                                          pass
final netlist proof                 equivalent         equivalent         equivalent
=================================== ================== ================== ==================

Release 1.1's setup target of +25 ps (README, Targets) is missed by 0.5 ps at both
1.125 GHz levels. No target check covers it, and the README lists it as open.

DRC draws
~~~~~~~~~

One more draw a level, with seed 2, ran on the working tree's layouts (the same DEF as
the clone's)::

    signoff run signoff/CONFIG.toml --only drc --seed 2 --out build/so_drc_CONFIG_s2 -j 4

They took 1,219, 1,289 and 1,380 s and found 0 markers. ``scripts/drc_windows.py``
counts the windows of both draws of each level:

========== ============ ============= ==================
Level      Release run  Seed 2, new   All
========== ============ ============= ==================
frozen     143          83            226 of 714
ECO        143          82            225 of 714
grade      143          85            228 of 714
========== ============ ============= ==================

No other seed was drawn on these layouts.

Release runs
~~~~~~~~~~~~

The clone was then moved beside the locked files, and the three release runs ran one
after the other, with nothing else running on the machine::

    SIGNOFF PASS tucuman_hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tucuman_hme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tucuman_hme_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 32, 47 and 47 minutes. Their ``lock`` checks passed, and their ``record``
checks compared 20, 21 and 18 figures with the runs/signoff.csv that the make call had
just written, which is committed with this record, and all were within their bounds.
No release run found an open item, and signoff/pending stayed empty.

Release 1.2
-----------

Release 1.2 is the layouts of commit 4e70067. It adds the 1.2 GHz speed grade
``tucuman_hme_1g2`` to the two levels of release 1.1, whose layouts it keeps
(runs/speed_grade.rst). Its runs below ran in a fresh clone of that commit. The CI
command ran beside the first 19 minutes of the make call, which built the three levels,
and two DRC draws of four threads each on the grade's layout in the working tree ran
beside the first 82 minutes of it (runs/speed_grade.rst, DRC draws).

make signoff
~~~~~~~~~~~~

The call took 118 minutes (23:56 to 01:54) and ended with exit status 0::

    SIGNOFF PASS tucuman_hme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tucuman_hme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tucuman_hme_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF files of the clone have these SHA-256 sums. Those of the 1.125 GHz
levels are release 1.1's, so the changed constraints, scripts and configurations left
those layouts as they were, and that of the grade equals the working tree's, on which
the grade's own records were taken.

========== ====================== ===============================
Level      DEF SHA-256            As
========== ====================== ===============================
frozen     5ef29960f2e5d933...    release 1.1
ECO        50b6dc8f784fed19...    release 1.1
grade      007d32657d3db957...    the working tree's first layout
========== ====================== ===============================

Every figure of the two 1.125 GHz levels' ``report.json`` equals that of release 1.1's
make call (section Release 1.1) in the slack, area, power, drop, cell and clock
figures, and ``--record`` added only the grade's rows to runs/signoff.csv. The grade's
figures:

=================================== =============================
Item                                Grade
=================================== =============================
setup, func, SS                     +39.7 ps
hold, SS / TT / FF, both modes      +21.7 / +14.2 / +7.9 ps
shift setup, SS                     +763 ps
port skew, clk at SS                17.7 ps
clock slew, TT                      39.4 ps
static IR drop                      2.03% VDD, 2.28% VSS
power                               187.4 mW, of it 153.6 mW macros
standard-cell area                  13,940.2 um2
placed cells                        89,960
routing, LVS                        pass
DRC, 143 of 714 windows             0 markers
coverage                            99.7% lines, 98.9% branches
mutants                             29 of 30, 20 of 20
goals                               latency 40, spread 0, 100% carried, die 335.232 x
                                    209.520 um, hold +7.9 ps (at least +5)
=================================== =============================

The project's target checks on the grade, in the same make call after its sign-off
run:

=================================== ===============================================
Script                              Grade
=================================== ===============================================
``scripts/scan_shift``              8 chains of 2,160 or 2,161, 17,284 flops, pass
``scripts/clock_targets.tcl``       insertion 314.1 ps, skew 44.1 ps, pass (limits
(sign-off's SS extraction)          350 and 80, targets 320 and 55)
``scripts/cell_share.tcl``          89,960 cells, SLVT 14.4%, utilization 56.3%, pass
``scripts/hold_buffers.tcl``        5,454, of them 114 on scan links, no limit
``scripts/compare_pins.py``         1,162 pins equal to release 1.0's
``scripts/check_floorplan.tcl``     utilization 52.3% at the start, all checks pass
``grade-equivalence-final``         equivalent to the RTL with the fill-byte patch
=================================== ===============================================

The 1.125 GHz levels' target checks gave release 1.1's figures (insertion 316.1 ps,
skew 45.3 ps, hold buffers 5,714 and 5,833, SLVT 11.8% and 11.9%), and all passed.

Release runs
~~~~~~~~~~~~

The three release runs, one after the other with nothing else running, ended::

    SIGNOFF PASS tucuman_hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tucuman_hme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tucuman_hme_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 27, 29 and 35 minutes. Their ``record`` checks compared 20, 21 and 18
figures with the runs/signoff.csv that the make call had just written, which is
committed with this record, and all were within their bounds. No release run found an
open item, and signoff/pending stayed empty. Views and DRC draws of the grade were
taken on the working tree's layout, whose DEF equals the clone's
(runs/views_readback.rst, runs/speed_grade.rst).

Release 1.1
-----------

Release 1.1 is the layouts of commit 9c95692, the clock tree and hold recovery of
runs/recovery.rst on the RTL, outline and pins of release 1.0. Its runs below ran in a
fresh clone of that commit.

make signoff
~~~~~~~~~~~~

The call took 77 minutes (16:25 to 17:42) and ended with exit status 0::

    SIGNOFF PASS tucuman_hme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tucuman_hme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures to runs/signoff.csv,
which is committed with this record.

=================================== ============================= =============================
Item                                Frozen                        ECO
=================================== ============================= =============================
setup, func, SS                     +51.6 ps, into                +37.8 ps, into
                                    ``gen_unit[1]...select_key``  ``u_datapath.patch[4]``
hold, SS / TT / FF, both modes      +23.9 / +15.7 / +7.1 ps       +23.9 / +15.7 / +7.8 ps
worst hold endpoint                 ``wdata_in[40]`` of the delay ``u_datapath.window_data[25]``
                                    FIFO's slice 2 register file
shift setup, SS                     +807 ps                       +807 ps
port skew, clk at SS                18.3 ps                       18.6 ps
clock slew, TT                      47.2 ps                       47.2 ps
static IR drop                      1.89% VDD, 2.04% VSS          1.89% VDD, 2.04% VSS
power                               175.8 mW (clock 6.8,          176.1 mW (clock 6.8,
                                    registers 13.4, logic 11.6,   registers 13.4, logic 11.9,
                                    macros 144.1)                 macros 144.1)
standard-cell power (goal)          31.73 mW (at most 32.72)      32.03 mW (at most 33.01)
standard-cell area (goal)           13,828.4 um2 (at most         13,977.0 um2 (at most
                                    14,010)                       14,142)
placed cells                        88,886                        90,291
routing, LVS                        pass                          pass
DRC, 143 of 714 windows             0 markers                     0 markers
coverage                            99.7% lines, 98.9% branches   99.7% lines, 98.9% branches
mutants                             29 of 30, 20 of 20            29 of 30, 20 of 20
rtl, registers' next states on      228 of 17,228                 235 of 17,284
random cycles only
frozen check                        not applicable                ports, pins, pin order and
                                                                  outline unchanged; 1,494
                                                                  added, 89 removed, 12
                                                                  resized, 1 moved
goal ``eco_changed_share``                                        0.01796 (at most 0.03)
=================================== ============================= =============================

The project's target checks, in the same make call after each sign-off run:

=================================== ============================= =============================
Script                              Frozen                        ECO
=================================== ============================= =============================
``scripts/scan_shift``              8 chains, 17,228 flops, pass  8 chains, 17,284 flops, pass
``scripts/clock_targets.tcl``       insertion 316.1 ps, skew      insertion 316.1 ps, skew
(sign-off's SS extraction)          45.3 ps, pass (limits 350     45.3 ps, pass
                                    and 80, targets 320 and 55)
``scripts/cell_share.tcl``          88,886 cells, SLVT 11.8%,     90,291 cells, SLVT 11.9%,
                                    utilization 56.1%, pass       utilization 56.4%, pass
``scripts/hold_buffers.tcl``        5,714, 139 on scan links,     5,833, 144 on scan links,
                                    pass (limits 8,382 and 1,000) pass
``equivalence-final``               equivalent                    equivalent
``scripts/check_floorplan.tcl``                                   pass
``scripts/compare_pins.py``         1,162 pins equal to release   1,162 pins equal to the new
                                    1.0's                         frozen layout's and to
                                                                  release 1.0's
=================================== ============================= =============================

The final DEF files of the clone have the same SHA-256 sums as those built in the
working tree (5ef29960... frozen, 50b6dc8f... ECO), whose build started from the stages
of the clone of commit 257f7bc (runs/recovery.rst, Release 1.1 runs).

Release runs
~~~~~~~~~~~~

``signoff run signoff/tucuman_hme.toml --release -j 8 --out build/release/tucuman_hme``
took 33 minutes and ended::

    SIGNOFF PASS tucuman_hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 20 figures with the runs/signoff.csv that the make call
had just written, and all were within their bounds.

``signoff run signoff/tucuman_hme_eco.toml --release -j 8 --out build/release/tucuman_hme_eco``
took 30 minutes and ended::

    SIGNOFF PASS tucuman_hme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check compared 21 figures, all within their bounds. In both release runs
every figure of ``report.json`` equals that of the make call but for the RTL simulation
time. Neither release run found an open item, and signoff/pending stayed empty. The DRC
draws below ran beside the release runs, four jobs at a time.

DRC draws
~~~~~~~~~

Sign-off's drc check runs the kit's deck on 143 of the die's 714 windows, drawn by its
seed. Beside the release runs it ran with ``--only drc --seed N -j 4`` on the clone's
layouts, about 20 minutes a draw, until the draws that had started by 19:30 ended:
seeds 2, 3, 4, 5, 10 and 11 on the frozen layout and 2, 3, 4, 10 and 11 on the ECO's.
``scripts/drc_windows.py`` tells the windows apart by their contents and counts them::

    $PYTHON_EXE scripts/drc_windows.py 714 build/signoff/tucuman_hme build/so_drc_frozen_s{2,3,4,5,10,11}
    $PYTHON_EXE scripts/drc_windows.py 714 build/signoff/tucuman_hme_eco build/so_drc_eco_s{2,3,4,10,11}

=========== ========================= ========================= =========
Draw        Frozen, new windows       ECO, new windows          Markers
=========== ========================= ========================= =========
whole run   143                       143                       0
seed 2      82                        82                        0
seed 3      52                        52                        0
seed 4      34                        34                        0
seed 5      18                        not run                   0
seed 10     33                        33                        0
seed 11     16                        18                        0
all         378 of 714                362 of 714                0
=========== ========================= ========================= =========

Every draw passed with no marker. Each also gave 163,000 to 168,000 markers in the 14
rules that stock blocks break too, which sign-off does not judge. The draws overlap far
more than draws spread evenly over the die would: seven even draws of a fifth would
leave about a fifth of the die (0.8 to the seventh power, some 150 windows) unchecked,
and these left 336 windows of the frozen layout and 352 of the ECO's. The new windows
per draw fall as if the draws came from some 400 windows alone. Why the check's draws
favour those windows was not found, so further seeds may not reach the rest. The
router's own check after detailed routing and sign-off's routing check cover the
whole die.

Views
~~~~~

The views of release 1.1, read back into a parent, are in runs/views_readback.rst
(Views of release 1.1).

Rebuild of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make final eco`` in a fresh clone of commit a907c63 (build folder empty, the flow's
eight threads, beside the frozen release run and a DRC draw) took 9 minutes and wrote
final DEF files whose SHA-256 sums equal those of release 1.0 below (542aac1b... frozen,
eab8c02e... ECO), so release 1.0's layouts are rebuilt exactly from its commit. No
sign-off run was made on the rebuild.

Release 1.0
-----------

Release 1.0 is the layouts of commit a907c63. ``make signoff SIGNOFF_FLAGS=--record``
ran in a fresh clone of main at that commit (build folder empty,
nothing else running), and ``signoff run --release`` followed on each configuration in
the same clone, one after the other, with ``--out build/release/NAME`` so that the
first run's reports stayed.

make signoff
~~~~~~~~~~~~

The call took 74 minutes (4,427 s) and ended with exit status 0::

    SIGNOFF PASS tucuman_hme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tucuman_hme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures to runs/signoff.csv,
which is committed with this record.

=================================== ============================= =============================
Item                                Frozen                        ECO
=================================== ============================= =============================
setup, func, SS                     +40.9 ps                      +31.0 ps, into ``u_datapath.patch[24]``
hold, worst over modes and corners  +6.1 ps at FF                 +5.8 ps at FF, scan link
                                                                  ``u_resolver.line_policy[20][1]``
                                                                  to ``[21][1]``
shift setup, SS                     +812 ps                       +812 ps
port skew, clk at SS                39.7 ps                       39.6 ps
static IR drop                      2.01% VDD, 2.24% VSS          2.01% VDD, 2.24% VSS
power                               178.3 mW (clock 7.3,          178.6 mW (clock 7.3,
                                    registers 15.0, logic 12.1,   registers 15.0, logic 12.4,
                                    macros 143.9)                 macros 143.9)
routing, LVS                        pass                          pass
DRC, 143 of 714 windows             0 markers                     0 markers
coverage                            99.7% lines, 98.9% branches   99.7% lines, 98.9% branches
mutants                             29 of 30, 20 of 20            29 of 30, 20 of 20
rtl, compare points on random       126 of 57,130                 115 of 57,298
cycles only
frozen check                        not applicable                ports, pins, pin order and
                                                                  outline unchanged; 1,290
                                                                  added, 92 removed, 0 resized,
                                                                  0 moved
goal ``eco_changed_share``                                        0.01359 (at most 0.03)
=================================== ============================= =============================

The project's target checks, in the same make call after each sign-off run:

=================================== ============================= =============================
Script                              Frozen                        ECO
=================================== ============================= =============================
``scripts/scan_shift``              8 chains, 17,228 flops, pass  8 chains, 17,284 flops, pass
``scripts/clock_targets.tcl``       insertion 344.5 ps, skew      insertion 344.5 ps, skew
(sign-off's SS extraction)          73.6 ps, pass                 73.5 ps, over 16,968 flops and
                                                                  33 macro clock pins, pass
``scripts/cell_share.tcl``          101,710 cells, SLVT 9.9%,     102,908 cells, SLVT 10.1%,
                                    utilization 57.5%, pass       utilization 57.7%, pass
``equivalence-final``               equivalent                    equivalent
``scripts/check_floorplan.tcl``                                   pass
``scripts/compare_pins.py``                                       1,162 pins equal
=================================== ============================= =============================

The final DEF files of the clone have the same SHA-256 sums as those built in the
working tree from which the DRC draws below were run (542aac1b... frozen, eab8c02e...
ECO), so the draws judged the released layouts.

DRC draws
~~~~~~~~~

Sign-off's drc check runs the kit's deck on 143 of the die's 714 windows, drawn by its
seed. It ran with ``--only drc --seed N`` for seeds 2 to 5 on both layouts, beside the
whole run's own draw. ``scripts/drc_windows.py`` tells the windows apart by their
contents and counts them::

    $PYTHON_EXE scripts/drc_windows.py 714 CLONE/build/signoff/tucuman_hme build/so_drc_frozen_s{2,3,4,5}

=========== ========================= ========================= =========
Draw        Frozen, new windows       ECO, new windows          Markers
=========== ========================= ========================= =========
whole run   143                       143                       0
seed 2      85                        85                        0
seed 3      47                        47                        0
seed 4      34                        33                        0
seed 5      13                        13                        0
all         322 of 714                321 of 714                0
=========== ========================= ========================= =========

The draws overlap more with each seed, so the deck has not run on 392 windows of the
frozen layout and 393 of the ECO's. Every draw also gave about 167,000 to 171,000
markers in the 14 rules that stock blocks break too, which sign-off does not judge.
The router's own check after detailed routing and sign-off's routing check cover the
whole die.

Release runs
~~~~~~~~~~~~

``signoff run signoff/tucuman_hme.toml --release -j 8 --out build/release/tucuman_hme``
took 33 minutes and ended::

    SIGNOFF PASS tucuman_hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 19 figures with the runs/signoff.csv that the make call
had just written, and all were within their bounds. Its figures equal those of the
make call but for the RTL simulation time, and its DRC drew the same 143 windows.

``signoff run signoff/tucuman_hme_eco.toml --release -j 8 --out build/release/tucuman_hme_eco``
took 30 minutes and ended::

    SIGNOFF PASS tucuman_hme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check compared 20 figures with runs/signoff.csv, all within their
bounds. Its figures also equal those of the make call but for the RTL simulation
time, and its DRC drew the same 143 windows. Neither release run found an open item,
and signoff/pending stayed empty.

Not run
~~~~~~~

The random testbench run and the listed runs were not repeated with other seeds in
these runs (runs/counter_reads.rst gives the traffic run's seeds 1 to 20). The views of
release 1.0 are in runs/views_readback.rst.
