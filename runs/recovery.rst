Recovery runs
=============

Release 1.0 is the layouts of commit a907c63 (runs/release.rst). The frozen level is
``build/flow/final/tucuman_hme.{def,odb,spef,v}`` and the ECO level, made by ``make eco``
on the frozen fix stage's database, is ``build/eco/flow/final``. Both levels share one
clock tree from the ``clk`` port at the north edge. The tree's root buffer
``clock_trunk_root`` drives a trunk down to the centre of the die, from where three
branch buffers across the die's mid-height (``clock_branch_west``,
``clock_branch_middle`` and ``clock_branch_east``) feed the tree builder's levels. The
33 macro clock pins each have a buffer of their own (``clock_macro_buffer_*``).

Baseline: release 1.0
---------------------

The figures below were measured on the released layouts as they stand, for the
recovery runs to be compared with.

Runs
~~~~

Two partial sign-off runs were made on the layouts of a907c63, side by side and each
with four jobs::

    signoff run signoff/tucuman_hme.toml --only parasitics,slack,clocks,power,placement --out build/base_frozen -j 4
    signoff run signoff/tucuman_hme_eco.toml --only parasitics,slack,clocks,power,placement --out build/base_eco -j 4

They took 37 and 39 minutes, of which the clocks check took 2,181 s and 2,281 s.
Both ended with the five selected checks passed::

    SIGNOFF PARTIAL tucuman_hme (not signed off): 5 passed; not run: lock, design, bench, ...
    SIGNOFF PARTIAL tucuman_hme_eco (not signed off): 5 passed; not run: lock, design, bench, ...

Their ``parasitics/SS.spef`` is sign-off's own SS extraction, on which the clock
figures below were taken. Area, power and slack are read from each run's
``report.json``.

Hold buffers
~~~~~~~~~~~~

``scripts/hold_buffers.tcl`` with ``HOLD_DB`` naming the final database of each level
(``build/flow/final/tucuman_hme.odb`` and ``build/eco/flow/final/tucuman_hme.odb``):

=============================== ============== ==============
Class                           Frozen         ECO
=============================== ============== ==============
Scan links                      6,195          6,195
Functional paths                10,424         10,424
Ports                           145            145
All                             16,764         16,764
Area (um2)                      1,236.7        1,236.7
=============================== ============== ==============

The ECO keeps the frozen level's hold buffers, and the two DEF files list the same
16,764 instance names. By cell the buffers are 7,335 ``HB1xp67``, 2,289 ``HB4xp67``,
1,913 ``HB2xp67``, 1,902 ``HB3xp67``, 2,363 ``BUFx2``, 898 ``BUFx4`` and 64 ``BUFx3``.

Area, power and slack
~~~~~~~~~~~~~~~~~~~~~

From ``report.json`` of the two partial runs. Power is the power check's figure at TT in
mode ``func`` on the activity of the workload test. Standard-cell power is the total
less the macros' share.

=================================== ============== ==============
Figure                              Frozen         ECO
=================================== ============== ==============
placed cells                        101,710        102,908
standard-cell area (um2)            14,747.1       14,886.2
utilization                         57.5%          57.7%
power, total (mW)                   178.33         178.63
macros (mW)                         143.88         143.88
clock network (mW)                  7.27           7.29
registers (mW)                      15.03          15.05
combinational logic (mW)            12.14          12.41
standard-cell power (mW)            34.44          34.74
setup, func, SS (ps)                +40.9          +31.0
hold, func and shift, SS (ps)       +16.5          +16.5
hold, func and shift, TT (ps)       +11.2          +11.2
hold, func and shift, FF (ps)       +6.1           +5.8
setup, shift, SS (ps)               +812.3         +812.3
port skew, clk, func, SS (ps)       39.7           39.6
worst clock slew, TT (ps)           32.1           34.1
=================================== ============== ==============

The worst setup path of the frozen level runs from
``u_core_registers.counters[96]`` to ``counters[127]``, and that of the ECO into
``u_datapath.patch[24]``. The worst hold path at FF is the scan link into
``u_datapath.coarse_data[48]`` on the frozen level and the scan link from
``u_resolver.line_policy[20][1]`` to ``[21][1]`` on the ECO. Both modes give the same
hold slack at each corner. The port skew limit is 44.4 ps and the clock slew limit
60 ps.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_targets.tcl`` on each level's final database with the SS extraction of
its partial run (``CLOCK_DB=build/flow/final/tucuman_hme.odb
CLOCK_SPEF=build/base_frozen/parasitics/SS.spef``, and ``build/eco/flow/final`` with
``build/base_eco`` for the ECO). Arrivals are the late arrivals of the rising edge at
SS with the 5% late derate of constraints/ports.sdc.

=============================== ============== ==============
Figure                          Frozen         ECO
=============================== ============== ==============
flops                           16,912         16,968
macro clock pins                33             33
insertion delay (ps)            344.5          344.5
earliest arrival (ps)           270.9          271.0
skew (ps)                       73.6           73.5
result                          pass           pass
=============================== ============== ==============

On both levels the latest sink is the clock pin of window bank 0 in unit 1
(``gen_unit[1].u_parse_unit.u_window_bank_0.u_macro/clk``) and the earliest is
``u_datapath.masked_empty[3]``. The margins to the limits of 350 ps and 80 ps are 5.5 ps
and 6.4 ps.

Clock paths of the frozen level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths and tree levels below come from a trace of the tree on the frozen layout with
the SS extraction of ``build/base_frozen``, in the router's Tcl shell with the same
libraries and constraints as ``scripts/clock_targets.tcl``. The trace walks the
database from the ``clk`` port's net down through buffers and clock gates (``CLK`` in,
``GCLK`` out), reads ``report_arrival`` at each stage and was checked against
``report_checks -format full_clock_expanded``. It is not kept in the repository. Stage
delay is the arrival at the cell's output less that at the previous stage's output, so
it holds the wire before the cell. Wire length and fanout are those of the net that the
cell drives.

Latest sink, ``gen_unit[1].u_parse_unit.u_window_bank_0.u_macro/clk``:

================================ ========== ======== ======== ========= ======
Stage                            Cell       Arrival  Stage    Net wire  Fanout
                                            (ps)     (ps)     (um)
================================ ========== ======== ======== ========= ======
``clk`` port, modelled driver                10.3     10.3     44.6      1
``clock_trunk_root``             BUFx16f     37.0     26.7     138.6     1
``clkbuf_0_clock_trunk``         BUFx12f     88.2     51.3     218.0     3
``clock_branch_west``            BUFx16f     136.6    48.4     224.7     3
``clkbuf_2_0__f_clock_west``     BUFx12f     197.5    60.8     85.0      3
``clkbuf_3_1_0_clock_west``      BUFx12f     221.1    23.6     46.7      3
``clkbuf_4_7_0_clock_west``      BUFx6f      246.7    25.6     59.4      2
``clkbuf_5_14_0_clock_west``     BUFx4f      269.5    22.9     1.0       1
``clkbuf_6_5__f_clock_west``     BUFx6f      296.2    26.6     76.7      4
``clock_macro_buffer_28``        BUFx8       340.9    44.7     2.3       1
macro clock pin                              344.5    3.6
================================ ========== ======== ======== ========= ======

Earliest sink, ``u_datapath.masked_empty[3]$_DFF_P_/CLK``:

================================ ========== ======== ======== ========= ======
Stage                            Cell       Arrival  Stage    Net wire  Fanout
                                            (ps)     (ps)     (um)
================================ ========== ======== ======== ========= ======
``clk`` port, modelled driver                10.3     10.3     44.6      1
``clock_trunk_root``             BUFx16f     37.0     26.7     138.6     1
``clkbuf_0_clock_trunk``         BUFx12f     88.2     51.3     218.0     3
``clock_branch_east``            BUFx16f     132.0    43.7     140.2     3
``clkbuf_1_1_0_clock_east``      BUFx6f      162.7    30.7     53.6      4
``clkbuf_3_6_0_clock_east``      BUFx6f      186.7    24.0     41.3      2
``clkbuf_4_3_0_clock_east``      BUFx4f      205.4    18.7     0.3       1
``clkbuf_5_3_0_clock_east``      BUFx4f      220.6    15.2     6.0       1
``clkbuf_6_10__f_clock_east``    BUFx4f      244.3    23.8     48.6      3
``clkbuf_leaf_97_clock_east``    BUFx4f      270.4    26.1     37.2      7
flop clock pin                               270.9    0.5
================================ ========== ======== ======== ========= ======

All tree cells on both paths are SLVT cells. The port's 10.3 ps is the delay of the
``BUFx4`` driving cell that constraints/ports.sdc sets on the inputs.

Clock tree levels
~~~~~~~~~~~~~~~~~

Level 0 is the port's net, and level N holds the cells N stages below the port and the
nets they drive. Pin load is the input capacitance of the pins on those nets (the upper
end of the library's range), and wire load the extracted wire capacitance. The cells
are SLVT, and (L) marks LVT ones.

===== ====== ========== ========= ========= ==============================================
Level Cells  Wire (um)  Pin load  Wire load Masters
                        (fF)      (fF)
===== ====== ========== ========= ========= ==============================================
0     port   44.6       2.3       4.3
1     1      138.6      2.3       20.3      BUFx16f 1
2     1      218.0      5.5       30.4      BUFx12f 1
3     3      365.4      13.9      52.2      BUFx16f 2, BUFx8 1
4     7      426.4      31.6      60.5      BUFx12f 4, BUFx16f 1, BUFx6f 1, BUFx4f 1
5     19     590.6      70.4      89.5      BUFx12f 8, BUFx4f 5, BUFx6f 4, BUFx8 1,
                                            ICGx3 1
6     41     838.9      167.5     129.8     BUFx6f 15, BUFx12f 11, BUFx4f 6, BUFx8 2,
                                            ICGx3 5, ICGx5 1, ICGx8DC 1 (L)
7     98     2,319.5    444.7     351.0     BUFx4f 38, BUFx6f 22, BUFx12f 15, BUFx8 1,
                                            ICGx3 13, ICGx8DC 5, ICGx4 3, ICGx2 1
8     197    10,320.6   2,111.5   1,552.5   BUFx12f 79, BUFx6f 78, BUFx4f 11, BUFx8 3,
                                            ICGx8DC 12, ICGx8DC 9 (L), ICGx6p67DC 5
9     596    21,601.0   6,752.1   3,102.6   BUFx12f 222, BUFx4f 150, BUFx6f 138,
                                            BUFx8 35, ICGx8DC 31 (L), ICGx8DC 3,
                                            ICGx2 7, ICGx2 4 (L), ICGx6p67DC 3,
                                            ICGx6p67DC 3 (L)
10    127    5,236.1    1,265.8   770.9     BUFx6f 62, BUFx12f 14, BUFx8 7, BUFx4f 1,
                                            ICGx8DC 18, ICGx8DC 14 (L), ICGx6p67DC 6,
                                            ICGx6p67DC 3 (L), ICGx4 1, ICGx5p33DC 1 (L)
all   1,090  42,099.7   10,867.6  6,163.9   940 buffers, 150 clock gates
===== ====== ========== ========= ========= ==============================================

Level 3 holds the west and east branch buffers and a ``BUFx8`` of the tree builder
(``clkbuf_leaf_0_clock_trunk``) that feeds ``clock_branch_middle``, so the middle branch
sits one level lower than the other two. The tree reaches 16,946 sinks, 8 to 10 levels
below the port: 16,912 flops, the 33 macro clock pins and the scan lockup latch
``scan_lockup_core``.

Branch outputs, from the same trace:

======================== ========== =============== ========= ========= ======== =========
Buffer                   Cell       Place (um)      Output    Net wire  Tree     Tree wire
                                                    (ps)      (um)      cells    (um)
======================== ========== =============== ========= ========= ======== =========
``clock_trunk_root``     BUFx16f    (130.9, 201.4)  37.0      138.6
``clkbuf_0_clock_trunk`` BUFx12f    (173.6, 104.5)  88.2      218.0
``clock_branch_west``    BUFx16f    (80.0, 104.5)   136.6     224.7     396      13,868
``clock_branch_middle``  BUFx16f    (181.9, 104.5)  142.6     107.4     401      18,393
``clock_branch_east``    BUFx16f    (278.2, 104.8)  132.0     140.2     290      9,438
======================== ========== =============== ========= ========= ======== =========

Tree cells and tree wire count the branch buffer and all below it. The middle branch
has the most wire and 75 of the 150 clock gates, the west 62 and the east 13.

Arrival by branch and sink kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Late rising arrival at SS on the frozen level from the same trace. Gated flops are those
behind at least one clock gate, and free flops those behind none. The lockup latch, on
the west branch at 283.9 ps, is left out of the rows by kind.

=================== ====== ========= ========= ========= =========
Group               Sinks  Mean (ps) Min (ps)  Max (ps)  Range (ps)
=================== ====== ========= ========= ========= =========
west branch         4,693  314.0     283.9     344.5     60.6
middle branch       6,060  293.1     284.0     334.6     50.5
east branch         6,193  283.3     270.9     303.8     32.9
free flops          5,278  298.9     270.9     336.6     65.7
gated flops         11,634 293.6     277.0     329.6     52.6
macro clock pins    33     321.1     299.5     344.5     45.0
all                 16,946 295.3     270.9     344.5     73.6
=================== ====== ========= ========= ========= =========

=================== ============== ============== ==============
Branch              Free flops     Gated flops    Macro pins
=================== ============== ============== ==============
west                2,252, 312.3   2,416, 315.5   24, 322.6
middle              1,742, 294.0   4,312, 292.7   6, 325.5
east                1,284, 282.0   4,906, 283.6   3, 301.0
=================== ============== ============== ==============

The second table gives the count and the mean arrival in ps. The same trace on the ECO
level with ``build/base_eco`` finds the same 1,090 tree cells by level and master, with
56.5 um more wire at level 9, and the same latest path. Its 56 added flops hang on the
east branch, whose mean moves to 283.7 ps, and its earliest arrival is 271.0 ps.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Of the 344.5 ps to the latest sink, 88.2 ps are spent before the clock reaches the
centre of the die. The port and the root buffer take 37.0 ps, and the 138.6 um trunk
from the north edge with the builder's ``clkbuf_0_clock_trunk`` at its end takes
51.3 ps. The west branch buffer, at the end of a 218 um net, adds 48.4 ps, the five
tree levels below it 159.5 ps, and the macro clock buffer with its pin 48.3 ps.

The skew of 73.6 ps is set by the west branch against the east. The branch outputs lie
within 10.6 ps of each other, and the difference grows below them. Against the earliest
path, the latest path gains 4.7 ps at the branch buffer and 30.1 ps in the first stage
below it, where ``clock_west`` carries 224.7 um and 33.7 fF of wire to
``clkbuf_2_0__f_clock_west``. It gains another 47.9 ps in the macro clock buffer's
stage, whose buffer drives 25.5 fF of pin and wire and takes 44.7 ps where a leaf
buffer takes about 26 ps. Through the levels in between it is 9.0 ps quicker. The west
branch carries 24 of the 33 macro clock pins, and its free flops also arrive 30 ps
later on average than those of the east branch. The latest sink off the west branch is
a macro pin of the middle branch at 334.6 ps (window bank 1 of unit 3), so the skew
over the middle and east branches alone is 63.7 ps.

Not run
~~~~~~~

Only the five checks named above were run, so these runs sign off nothing. Routing,
DRC, LVS, IR drop, the electrical check and the simulation checks were not repeated on
the released layouts (runs/release.rst has them). The stage tables and the branch
outputs are given for the frozen level only.
