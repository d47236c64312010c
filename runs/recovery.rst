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

Clock tree
----------

The trials below start from the stitched placement of release 1.0 (the flow's
``6_stitch`` database, unchanged through this work) and run the clock tree, routing, fix
and final stages in folders of their own, with four threads. Their figures are on the
flow's own extraction at SS, which read 0.6 ps below sign-off's on release 1.0
(343.9 ps against 344.5 ps), and count all flops and the 33 macro clock pins. Trials
judged on the tree builder's estimate alone are marked.

Causes
~~~~~~

Two findings in the baseline set the work. The macro clock pins, each on a buffer of its
own hung below the tree, arrived 26 ps after the flops on average and held the latest
sink, and the west branch arrived 31 ps after the east one. The builder's estimate put
the branches within 3 ps of each other. On the routed layout, ``clock_west`` runs north
from the branch buffer, west to the channel at x 63 um and back south round the macro
columns of units 0 and 1 to reach ``clkbuf_2_0__f_clock_west``, about 150 um for a 76 um
span, and that one stage came 25 ps later than estimated (35 ps against 60 ps). The
estimate of the other stages was within a few ps on average (13.4 ps of standard
deviation over the 1,090 tree cells, 11.5 ps on the global routes' estimate, which
was 20 ps pessimistic on average).

Trials
~~~~~~

=== ====================================================== =========== ========= ====== ======
Run Trial                                                  Sinks (ps)  Insertion Skew   Setup
                                                                       (ps)      (ps)   (ps)
=== ====================================================== =========== ========= ====== ======
T0  release 1.0 flow, tree unchanged                       270.1-343.9 343.9     73.8   +32.1
T1  T0 routed, router's own tree repair, skew bound 30 ps  not read    not read  65.2 * +19.2
T2  as T1, bound 35 ps, six rounds                         not read    not read  64.2 * +19.8
T3  no non-default rule on the tree's upper nets           268.6-341.9 341.9     73.3   +17.8
T4  macro clock pins as sinks of the tree                  252.7-324.9 324.9     72.2   +11.0
T5  T4, slew aim 5/3, fix stage setup margin 25 ps         252.1-314.8 314.8     62.7   +38.4
T6  T5, buffer before macro pins ahead of the registers    269.9-314.7 314.7     44.8   +31.6
T7  T6, root right below the clock port                    251.8-292.0 292.0     40.2   +32.7
T8  T7, no hold repair on global routes, chains restitched 253.1-295.0 295.0     41.9   +29.2
T9  T8 with clock gates inferred by synthesis              241.6-301.0 301.0     59.4   +27.9
T10 T9, tree's skew bound 30 ps (50 before)                247.7-309.3 309.3     61.6   +36.8
T11 T9, tree's skew bound 20 ps                            294.6-336.4 336.4     41.8   +31.1
T12 T9, one buffer ahead of the east branch buffer         247.3-300.0 300.0     52.7   +38.9
T13 T9, one buffer each ahead of the middle and east       252.1-302.9 302.9     50.8   +27.1
    branch buffers
T14 T9, two buffers ahead of the east and one ahead of the 267.1-311.3 311.3     44.2   +32.4
    middle branch buffer, macro pin threshold 10 ps (the
    flow as it stands, eight threads)
=== ====================================================== =========== ========= ====== ======

Starred skews are the router's own figure for its repair, which judges ports and
derates too. Both runs of that repair lost 12 ps of setup and broke hold, and a third
one tuned by skew alone was undone by the router as worse, so it was not taken up.
Without the non-default rule the detour of ``clock_west`` stayed. On the builder's
estimate, larger leaf clusters (40 sinks) and a longer distance between buffers (120 um)
each made the tree 8 to 10 ps later, and an H from the port with the builder kept off
the trunk nets (``set_cts_config -skip_nets``) left 42 ps of skew, because the builder
then balances each quadrant alone. Hanging the macro buffers on nets higher up, chosen by
arrival, loaded those nets and made their other sinks later (369 ps).

The flow now keeps the macro clock pins on the tree. The builder clocks them about 20 ps
ahead of the flops, which halves the hold buffers at the SRAM inputs, and a
``BUFx4f`` before each pin that the estimate puts ahead of the earliest register of
``clk`` brings it back within the registers' spread. The builder aims at 5/3 of the
libraries' slew (55 ps at the registers on its estimate), which took a level out of the
tree and about 10 ps of insertion delay. The root now stands right below the clock port
at the middle of the north edge. Placed 36 um west of it, in the channel between units 1
and 2, the root's net ran back east to the builder's first trunk buffer at the centre,
and the routed tree came 23 ps later.

The clock gates that synthesis now infers (see Power and area) put 293 small gated
branches into the tree, and the routed skew rose to 59.4 ps (T9). The west branch was
again the latest, 22 ps after the east on average, while the builder had the branches
level. A tighter skew bound for the builder made the early sinks later but not the west
branch earlier: 61.6 ps at 30 ps (T10), and at 20 ps the builder delayed the whole tree
to 336 ps (T11). Since the west branch's lateness comes from its routing, which the
builder's estimate does not see, the flow now adds the difference after the tree is
built: two ``BUFx12f`` ahead of the east branch buffer and one ahead of the middle
branch buffer, about 15 ps each on the routed layout, and a delay buffer for every SRAM
clock pin that the estimate puts less than 10 ps after the earliest register (T14).

Scan chains by clock leaf
-------------------------

The chains are still stitched by placement before the tree (``flow/stitch.tcl``), which
fixes each chain's scan ports and gives the tree builder's clusters their sinks. A new
stage, ``flow/restitch.tcl`` between the tree and the shift-mode hold repair, then
orders the flops again by the clock net at their ``CLK`` pin. Each chain runs out from
its scan input and back to its scan output through whole leaves, and a link between two
leaves costs more the higher up their clock paths meet. Within a leaf the flops follow
their places. Chain lengths stay at 2,153 and 2,154 flops, the 316 ``pclk`` flops stay
in one run of chain 0 between the two lockup latches, each synchronizer's stages stay
adjacent, and chain 7 still ends where the ECO puts its 56 flops. The stage takes out
the buffers that the rewiring leaves without loads, most of them hold buffers of the old
links, and repairs the new scan nets. Because a link can hang a long wire on a register
output that also drives logic, it repairs setup once more. No lockup latch was added.

In the flow as it stands the stage reports::

    restitch: 17228 scan flops on 696 clock leaves, 5 synchronizers
    restitch: links leaf 16524 sibling 561 cousin 65 other 70
    restitch: 40399 um of links, the longest 150.9 um
    restitch: 3017 buffers of the old links taken out, 2985 of them hold buffers

so 696 links cross leaves, against 8,261 in release 1.0. On the release 1.0 tree alone
(its stitched placement and clock tree with only this stage added), the hold buffers on
scan links fell from 6,195 to 106, but the worst setup slack of the final stage fell from
+32.1 ps to +12.3 ps and the functional and port hold buffers rose by about 2,400, since
the routing stage's repair then worked harder. The setup repair at the end of the stage
answers the first. The second went with the route stage's hold repair (next section).
The chain file is now ``build/flow/7_restitch.chains``, which the scan shift simulation
and the ECO's chain step read.

Functional hold buffers
-----------------------

``scripts/hold_pairs.tcl`` sorts the functional hold buffers of a final layout by the
register pair at the worst hold path through each chain of them, at FF in mode ``func``
on the flow's extraction. Each buffer counts once. A spare buffer pads a path that would
meet hold without its hold cells. The classes are: (a) launch and capture on one clock
leaf, (b) on sibling leaves, (c) in other subtrees of the ungated tree, (d) one or both
behind a clock gate, (e) SRAM output to register, (f) register to SRAM input, (g) an
input port or no check in mode ``func``.

========================== ========== ========== ========== ========== ==========
Class                      Release    Spare      T6         Flow as it Spare
                           1.0                              stands
========================== ========== ========== ========== ========== ==========
a  same leaf               156        156        179        131        131
b  sibling leaves          0          0          1          6          6
c  other subtree           72         72         39         42         42
d  clock gate              1,076      1,054      628        148        148
e  SRAM to register        0          0          0          0          0
f  register to SRAM        6,882      135        3,157      3,193      434
g  port or no check        2,238      5          2,575      1,118      56
all functional             10,424                6,579      4,638
========================== ========== ========== ========== ========== ==========

Two causes hold almost all of them. The SRAM views ask 50 ps of hold at every input, and
a register that feeds an SRAM through little logic needs padding whenever the SRAM's
clock comes later than its own (class f). With the SRAM pins on the tree and about
3 ps ahead of the registers on average, class f halved. The input ports have a
minimum input delay of 0 ps at the registers' mean clock arrival, and registers such as
``u_ingress.beat_data`` that capture them clock later than the mean (class g). Classes a,
c and d were all but spare: 866 of the 1,076 gated-register buffers of release 1.0 came
from the hold repair on the global routes, whose clock estimate stood up to 40 ps off
the extracted one. The flow now repairs hold after routing only in the fix stage, on
extracted wires, which took class d to 148. Class a is padding that mode ``shift``
needs between ``pclk`` and ``clk`` registers. Making the SRAM clocks earlier still
would halve class f again (a median of 16 ps more at FF) but would take the skew over
the 55 ps target, so it was not done.

On the frozen layout of release 1.1 (commit 9c95692, its ``make signoff`` clone, with the
flow's extraction), the script gives 0 buffers in classes a, b and e, 15 in c, 911 in d,
3,208 in f and 1,311 in g, 5,445 in all, of which 1,499 are spare in mode ``func``.
Class d rose from 148 with the shift-mode hold repair of commit 3dcb10c, which now times
the flops behind clock gates in mode ``shift``: 798 of its 911 buffers are spare in mode
``func``, 650 sit between two gated registers, and 619 between the middle and east
branches, such as ``u_core_registers.u_request_sync.second_stage`` to
``u_core_registers.entry_data[236]``. Class f, 3,208, is as before.

Power and area
--------------

Standard-cell power is the sign-off power check's total at TT on the workload less the
macros' share, from partial runs (``--only parasitics,power,placement``) on each trial's
final layout. The split by group comes from the check's list of instances.

=============================================== ========= ======== ======== ======= ======= ========= =========
Layout                                          Std-cell  Flops    Clock    Hold    Other   Area      Skew
                                                (mW)      (mW)     buffers  buffers (mW)    (um2)     (ps)
                                                                   (mW)     (mW)
=============================================== ========= ======== ======== ======= ======= ========= =========
release 1.0                                     34.44     15.03    7.07     1.27    11.07   14,747.1  73.8
T6 (macro pins on the tree, delay buffers)      33.63     15.20    \-       \-      \-      14,375.9  44.8
T8 (the flow before clock gating)               33.21     15.13    6.37     0.67    11.04   13,827.4  41.9
T8, flops barred from upsizing                  33.65     \-       \-       \-      \-      13,930.5  46.4
T8 with inferred clock gates                    31.84     13.36    5.76     \-      \-      13,812.0  59.4
=============================================== ========= ======== ======== ======= ======= ========= =========

The tree and hold work took 1.2 mW, most of it from the clock buffers (0.70 mW) and the
hold buffers (0.60 mW), which was short of the 5% target (32.72 mW). The flops drew
15.1 mW, 13.6 mW of it in their clock pins' internal power, and 970 of them had been
sized up or moved to SLVT by the repairs, at about twice the power of an
``SDFHx1`` in LVT. Barring those sizes from the repairs after the scan swap moved the
setup repair to buffers and a different tree and cost 0.44 mW instead. A setup-slack
recovery pass after the clock tree (``repair_timing -recover_power``) sized 2,767 cells
up and added 94 um2, and was dropped unmeasured.

Synthesis now infers clock gates (the kit's ``ICGx1`` with a test enable) on enable
registers that no clock gate of the RTL covers: 293 gates over 1,615 register bits,
such as the length table, the APB entry and counter registers and the parse units'
limits, offsets and states, with 1,216 fewer cells in the netlist, since each gated
register loses its hold multiplexer. The scan swap ties each inferred gate's test
enable to ``scan_en`` as the RTL's own gates are, so that the flops behind them shift.
The RTL is unchanged, and register names and polarity are kept. The gates took 1.4 mW
(flops 1.77 mW less, clock buffers 0.61 mW less) but the deeper gated branches left
59.4 ps of skew.

Release 1.1 runs
----------------

First run, commit bde4f8c
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone was stopped once the frozen level
had failed. Its ``electrical`` check read a scan enable pin in
``gen_unit[1]`` at 0.337 ns against the 0.32 ns slew limit at SS, and its ``slack``
check read hold in mode ``shift`` at -16.7 ps (TT) and -28.5 ps (FF) from
``u_apb_bridge.data_words`` (``pclk``) to ``u_core_registers.entry_data`` (``clk``).
Commit 3059ce4 then gave the route stage's slew repair a margin of 20% and the shift
hold repair 40 ps more of uncertainty between the two clocks.

Second run, commit 1b7ccaf
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder and
nothing beside it took 68 minutes and ended::

    SIGNOFF FAIL tucuman_hme (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
      fail hold/shift/TT: -0.016961 ns ... 91 of 38815 endpoints miss
      fail hold/shift/FF: -0.030368 ns ... 126 of 38815 endpoints miss
    SIGNOFF FAIL tucuman_hme_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
      fail hold/shift/SS: -0.000168 ns, TT: -0.01731 ns, FF: -0.030619 ns (126 of 38927 endpoints)

The electrical check passed at both levels, as did lock, goals (area and power goals
included), ir, drc, lvs, routing, clocks, gatesim and the rest. The project's target
checks after each run gave insertion delay 317.5 ps at both levels (limit 350 ps,
target 320 ps), scan-link hold buffers 56 (frozen) and 62 (ECO), both levels'
``hold_buffers`` check passing, and 1,162 pins equal to release 1.0's at the ECO level.
From the frozen level's ``report.json``:

=================================== ==============
Figure                              Frozen
=================================== ==============
placed cells                        88,884
synthesized cells                   74,400
standard-cell area (um2)            13,815.4
utilization                         56.1%
power, total (mW)                   175.77
macros (mW)                         144.09
standard-cell power (mW)            31.68
setup, func, SS (ps)                +39.8
hold, func, SS / TT / FF (ps)       +11.5 / +12.2 / +3.8
hold, shift, SS / TT / FF (ps)      +0.4 / -17.0 / -30.4
IR drop                             2.04%
DRC markers (143 windows)           0
=================================== ==============

The area is 6.3% and the standard-cell power 8.0% below release 1.0's (14,747.1 um2,
34.44 mW). Func hold at FF, +3.8 ps, is under the +5 ps target.

The worst shift path runs from ``data_words[233]`` behind the inferred clock gate
``clockgate$_288`` to ``entry_data[233]``, with no hold buffer on it. The flow's shift
hold stage holds ``scan_en`` at 1 by the shift constraints, and the timer passes no clock
edge through a clock gate whose test enable is 1, so the flops behind every gate went
untimed there; sign-off times them. With ``scan_en`` left free in that stage (it has no
input delay, so it starts no path), the repair padded these paths with two ``HB4xp67``
each, but a partial run (``--only parasitics,slack``, ``build/so_slack_frozen`` and
``so_slack_eco`` in the working tree) still read -29.5 ps at FF on 46 endpoints
(``data_words[82]`` to ``entry_data[82]``): the route stage's setup repair had taken out
the two buffers, which sat after the multiplexer at the register's input (363
buffers removed in that repair). Commit 3dcb10c keeps the cells of the shift hold repair
from later repairs (``setDoNotTouch``, 1,190 cells). In the flow's build of 3dcb10c the
buffers stand in the routed database, the fix stage reads setup +44.2 ps and hold
+7.1 ps, ``scripts/hold_buffers.tcl`` counts 5,429 hold buffers (58 on scan links),
and ``scripts/compare_pins.py`` finds the frozen layout's 1,162 pins equal to release
1.0's. No sign-off run was made on that layout.

A partial run on that frozen layout in the working tree,
``signoff run signoff/tucuman_hme.toml --only parasitics,slack --out build/so_slack_frozen2 -j 12``,
took 5 minutes and ended::

    PASS  slack        36 of 36 items passed, 304 s
    SIGNOFF PARTIAL tucuman_hme (not signed off): 2 passed; not run: lock, design, ...

with setup +51.6 ps in mode ``func`` at SS and hold +4.3 ps at FF in both modes (+11.9 ps
at SS, +12.0 ps at TT). The ECO level of 3dcb10c was not built or run, and no other
check ran on this layout.

Third run, commit 257f7bc
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder and
nothing beside it took 70 minutes, exited with status 0 and ended::

    SIGNOFF PASS tucuman_hme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tucuman_hme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's target checks passed after each run: insertion delay 316.1 ps and skew
45.3 ps at both levels (``scripts/clock_targets.tcl`` on sign-off's SS extraction),
5,429 hold buffers of which 58 on scan links (frozen) and 5,563 of which 66 (ECO),
SLVT share 11.9% at both levels, scan shift of all eight chains, the final netlists'
proofs, and 1,162 pins equal to release 1.0's at both levels. From the two
``report.json`` files:

=================================== ====================== ======================
Figure                              Frozen                 ECO
=================================== ====================== ======================
placed cells                        88,601                 90,009
standard-cell area (um2)            13,811.6               13,959.6
power, total (mW)                   175.78                 176.08
macros (mW)                         144.08                 144.08
standard-cell power (mW)            31.70                  32.00
setup, func, SS (ps)                +51.6                  +40.3
hold, SS / TT / FF (ps), both modes +11.9 / +12.0 / +4.3   +21.5 / +12.0 / +6.2
IR drop                             2.04%                  2.04%
ECO changed share                                          1.82%
=================================== ====================== ======================

Every target of release 1.1 was met but one: hold at FF on the frozen level, +4.3 ps
against +5 ps, at one endpoint alone (``u_ingress.stream_empty[5]`` to
``wdata_in[8]`` of the delay FIFO's register file of slice 8, a register feeding an SRAM
input through one inverter, with no hold buffer). The release runs were started on this
clone and stopped after 25 minutes for the change of the next section.

Hold margin of the routed stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix stage repairs hold on the flow's own extraction with 7 ps in hand. On the frozen
layout of the third run, ``scripts/hold_endpoints.tcl`` (the flow's timer at the fast
corner, mode ``func``, every endpoint under 15 ps) read the worst endpoint at
+8.0 ps with the flow's extraction and +5.1 ps with sign-off's (``parasitics/FF.spef``
of the run), and sign-off's own timer read +4.3 ps. Over the 1,829 endpoints that both
extractions put under 15 ps, sign-off's read up to 4.3 ps less, most of all at SRAM data
inputs (``wdata_in[40]`` of slice 2: +11.2 against +6.9 ps), and up to 1.5 ps more
elsewhere. Reading the flow's extraction once or once for each corner gave the same
figures. The fix stage of both levels now keeps 10 ps of hold in hand: the 5 ps of the
target and the gap measured here (commit 9c95692). From the stages of the third run, it
added 393 hold buffers to the frozen layout (378 and 15 in two rounds); the final layout
has 5,714 hold buffers, 139 of them on scan links. Partial sign-off runs
(``--only parasitics,slack``, ``build/so_slack_m10`` and ``so_slack_m10_eco`` in the
working tree, four jobs each) read:

=================================== ====================== ======================
Figure                              Frozen                 ECO
=================================== ====================== ======================
setup, func, SS (ps)                +51.6                  +37.8
hold, SS / TT / FF (ps), both modes +23.9 / +15.7 / +7.1   +23.9 / +15.7 / +7.8
=================================== ====================== ======================

Three attempts before this one were judged on the flow's extraction alone, where the ECO
level had read +2.0 ps at ``u_ingress.beat_data[350]/D``: 7 ps in hand, exact
extraction in the repair's own rounds, and a second fix round. The repair's own
estimate then read 7.0 ps, so none of them reached the gap between the extractions.

Fourth run, commit 9c95692: release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9c95692 gave
``SIGNOFF PASS`` at both levels and passed every target check. Its figures, the release
runs and the DRC draws on its layouts are in runs/release.rst (Release 1.1). Against
release 1.0, on sign-off's SS extraction:

=================================== ====================== ====================== ======================
Figure                              Release 1.0 frozen     Release 1.1 frozen     Release 1.1 ECO
=================================== ====================== ====================== ======================
insertion delay (ps)                344.5                  316.1                  316.1
skew (ps)                           73.6                   45.3                   45.3
hold buffers                        16,764                 5,714                  5,833
of them on scan links               6,195                  139                    144
standard-cell area (um2)            14,747.1               13,828.4               13,977.0
standard-cell power (mW)            34.44                  31.73                  32.03
clock / registers / logic (mW)      7.3 / 15.0 / 12.1      6.8 / 13.4 / 11.6      6.8 / 13.4 / 11.9
setup, func, SS (ps)                +40.9                  +51.6                  +37.8
hold, worst (ps)                    +6.1                   +7.1                   +7.8
placed cells                        101,710                88,886                 90,291
synthesized cells                   75,616                 74,400                 74,618
=================================== ====================== ====================== ======================

The ECO on the new database
---------------------------

``make eco`` remade the fill-byte ECO with the same patches on release 1.1's frozen
database after its fix stage (``build/flow/8_fix.odb``), in the steps of doc/eco.rst
(Layout), with the fix stage's hold margin of 10 ps. In the ``make signoff`` run of
release 1.1, sign-off's frozen check of the ECO level found ports, pins, pin order and
outline unchanged, and counted 1,494 standard cells added, 89 removed, 12 resized and
1 moved: 1,596 against the frozen layout's 88,886, or 1.80% (goal at most 3%). Release
1.0's ECO changed 1,382 of 101,710 (1.36%). The ECO level's own target checks passed:
scan shift of the eight chains with chain 7 of 2,209 flops, insertion delay 316.1 ps and
skew 45.3 ps, SLVT share 11.9%, 5,833 hold buffers (144 on scan links), the floorplan
check, the final netlist's proof against the patched RTL, and ``scripts/compare_pins.py``
with 1,162 pins equal both to the new frozen layout's and to release 1.0's. Latency is
40 cycles with a spread of 0 in every bench run of both levels.
