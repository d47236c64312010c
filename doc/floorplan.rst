Floorplan
=========

The block is a rectangle 1.6 wide to 1 tall, sized for a starting utilization
of 52%, counted as sign-off counts it: standard cells, taps and macros over the
core area. Its layout follows the data flow of the architecture plan (section
Floorplan). Beats enter on the west edge, are written to the delay FIFO and to
the parse units' window banks, and leave on the east edge after the resolver,
shifter, mask and patch stages. ``flow/floorplan.tcl`` places every macro and
pin from these rules, finding the macros by master and instance name, and
``scripts/check_floorplan.tcl`` holds the placed layout to them.

Outline
-------

The macros occupy a fixed area. The cell area is that of the first netlist of
the full RTL, as the LEF views give it.

================================= ======= ============ ===========
Macro                             Count   Size (um)    Area (um2)
================================= ======= ============ ===========
``fakeram7_64x256``               13      33.25 x 46.8 20,229.3
``fakeram_256x64``                2       16.72 x 42.0 1,404.5
``fakeregfile_64x64``             9       8.36 x 28.0  2,106.7
All macros                                             23,740.5
Standard cells, first netlist                          11,054.5
================================= ======= ============ ===========

At 52% the core needs (23,740.5 + 11,054.5) / 0.52 = 66,913 um2, which at
1.6 to 1 is 204.5 um tall. The height is rounded to a multiple of 2.16 um,
which is both a whole number of 0.27 um rows and of 0.048 um M4 tracks, so that
a macro flush with the north edge has its pins on track. The width is rounded
to 0.432 um, a whole number of sites and M5 tracks.

============= ==========================================
Core          328.320 x 205.200 um
Core area     67,371 um2
Utilization   51.9% at the start (frozen RTL)
Die margins   3.456 um east and west, 2.16 um north and south
Die           335.232 x 209.520 um, 1.6000 to 1, 70,239 um2
============= ==========================================

The flow computes these figures from the netlist until the RTL freezes. The
outline is then written into ``flow/settings.tcl`` as fixed numbers. The die is
1.6 to 1, as the requirements fix the outline. The east and west margins are
wider than the north and south ones because the core itself keeps the frozen
size, which is 1.6 to 1 on its own, and three sites are added on each side.

Columns and bands
-----------------

A parse unit's three 64x256 macros stand in one column of 3 x 46.8 + 2 x 2.16
= 144.72 um, flush with the north edge, so no row is cut short above them. This
leaves a south band of 205.2 - 144.72 = 60.48 um across the whole width, which carries
the delay FIFO's read data east through the two-beat window, shifter, mask and
patch stages. Within a column the state table stands between the two window
banks, because every header step reads all three and the step logic then sees
each at the same distance.

The fakeram pins all lie on one vertical edge on M4. Columns are therefore
paired as mirror images, R0 and MY, with their pin edges facing a shared
channel. The backs of columns abut, or face the core edge, so that no channel
between macros is too narrow for rows.

From west to east across the unit band:

=============================== ========== =====================================
Region                          Width (um) Contents
=============================== ========== =====================================
FIFO column A (MY)              8.36       slices 0, 2, 4, 6, 8, pins facing east
Ingress channel                 17.28      ingress registers, root step, dispatch,
                                           FIFO write and read registers
FIFO column B (R0)              8.36       slices 1, 3, 5, 7, pins facing west
Unit 0 (MY)                     33.25      abuts FIFO column B back to back
Pair channel                    19.008     step logic of units 0 and 1
Unit 1 (R0)                     33.25
Clock channel                   16.416     clock trunk and shared logic
Unit 2 (MY)                     33.25
Pair channel                    19.008     step logic of units 2 and 3
Unit 3 (R0)                     33.25
East region                     107.15     resolver and egress registers
=============================== ========== =====================================

The delay FIFO cannot share a column with a unit in a 205 um core, so its nine
register files stand in the west region in two columns of five and four, at a
pitch of 30.24 um, flush with the north edge. Slices pair up in the order of the data bits, slice 2r and 2r + 1 side by
side, so each pair lines up with its 128 ingress bits.

The profile and policy macros stand in the east half of the south band, flush
with the south edge and east of unit 3, beside the mask and patch stages that
they feed. The profile (R0) and policy 0 (MY) stand back to back, and the two
policy macros face a 16.416 um channel where their read data meet. An egress
channel of 17.28 um separates policy 1 from the east edge.

Stacked macros
--------------

The lowest pins of a fakeram, such as ``rd_out[0]`` of a 64x256 macro, lie
0.048 um above its bottom edge. Where two macros of a column abutted, the wire
that reached such a pin on M4 ran closer to the M4 blockage of the macro below
than the wide-metal spacing allows, and the router's check reported 16 markers
at the four seams of the first layout (runs/first_signoff.rst). Stacked macros
therefore stand 2.16 um apart, one row of M4 tracks and rows (8 rows of 0.27 um
and 45 tracks of 0.048 um), far beyond the widest spacing of the M4 table. Each
macro's origin stays on the M4 track grid. The delay FIFO's register files are
28.0 um tall, which is not a whole number of tracks, so their pitch of 30.24 um
keeps each origin on the grid and leaves a gap of 2.24 um. Rows stop 1.08 um
from each macro, so no row enters the gap. ``scripts/check_floorplan.tcl``
fails any two macros of a column that stand closer than 2.16 um or a row
between them.

Channels and halos
------------------

A row piece shorter than 14 um gets no tap and is removed, and rows stop
1.08 um from every macro side. A channel between macros therefore holds cells
only if it is at least 16.16 um wide, which sets the smallest channels above
(clock and policy channels, 16.416 um). The pair channels carry two units' step
logic, about 2 x 1,400 flops with their selects, and get the remaining width.

The halo of 1.08 um on each side of a macro keeps cells off the M4 pin
escapes and leaves room for the macro grid's straps. Above and below a macro
the rows also stop 1.08 um away, while the macro grid ends at the macro's
edge, so the last rail under a macro still meets a strap, and an M6 strap
that crosses the seam between two stacked macros has vias on both.

Pins
----

================================ ======= ==================================================
Ports                            Layer   Place
================================ ======= ==================================================
``clk``, ``rst_n``               M5      north edge, middle of the die
``in_*``                         M6      west edge, from 1 um below the core top, 0.256 um
                                         apart: ``in_data[0]`` to ``[511]``, valid, sop,
                                         eop, ``in_empty``, ``in_policy``
``out_*``                        M6      east edge, each at the height of its ingress twin
``pclk``, ``presetn``, ``apb_*`` M5      south edge, west part
``scan_*``                       M5      south edge, between the APB pins and the profile
================================ ======= ==================================================

The stream pins span 135.7 um, within the height of the unit columns. They use
M6 because FIFO column A covers M1 to M4 along the west edge there.

Power grid
----------

=========== =========== =========== ==========================================
Layer       Width (um)  Pitch (um)  Role
=========== =========== =========== ==========================================
M1, M2      0.018       0.54        rails on every row boundary
M5          0.12        10.8        straps, stacked vias down to the M2 rails
M6          0.288       10.8        straps
M7          0.544       21.6        straps
M8          1.6         43.2        mesh
M9          1.6         43.2        mesh, the block's supply pins
M5 (macros) 0.12        2.16        over each macro, joining its M4 bars to M6
=========== =========== =========== ==========================================

Signals stay on M1 to M7. The M6 to M7 and M8 to M9 vias use cut pitches of
0.078 and 0.114 um, since the default via arrays break the cut spacing rules.
The M5 pitch over the macros is fine enough that each 8.36 um register file
gets at least three strap pairs.

Power feed points
-----------------

The supplies enter the block through the chip's bumps, which sit over it on
the M9 mesh. The static drop analysis feeds each supply at the points below
and not over every M9 strap, so that the drop across the mesh between bumps is
counted.

============== ==========================================================
Bump array     43.2 um square pitch, VDD and VSS alternating
Sites          8 columns by 5 rows, 20 VDD and 20 VSS
Place          each bump on a crossing of an M8 and an M9 strap of its net
VDD sites      x = 15.56 + 43.2 i, y = 15.56 + 43.2 j, with i + j even
VSS sites      x = 12.96 + 43.2 i, y = 12.96 + 43.2 j, with i + j odd
============== ==========================================================

The pitch is that of the M8 and M9 straps, so every bump lands on a strap
pair of its own net without a redistribution layer. A fine-pitch bump array
of 40 to 50 um is usual over the core of a large chip in this node, while a
package bump pitch of 130 um or more would leave only two or three bumps a
supply over this block, and the drop would then be set by the chip's top
metal rather than by the block. Each supply's nearest bumps stand 61 um apart
on the diagonal and 86.4 um apart along the axes.
