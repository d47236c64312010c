ECO changed-cell budget
=======================

The signed-off ECO of commit 79a41d9 met its goal only because the goal divided by the
frozen database's 266,877 instances, of which 156,438 are fill and decap cells and
8,705 taps, while sign-off's frozen check counts no fill in the changes. On like terms
its 3,982 added, 957 removed, 124 resized and 15 moved cells are 5,078, or 4.99% of
the frozen layout's 101,710 standard cells (the figure ``placed_cells`` of the frozen
level's placement check), against the requirements' 3%. The goal now counts standard
cells on both sides (doc/eco.rst, Layout).

Causes
------

The added and removed cells of that layout were sorted by the first registers that
they feed, from the two final DEF files and the routed databases (a script in a scratch
folder, not kept).

============================================ ====== =========================================
Group                                        Cells  Cause
============================================ ====== =========================================
hold buffers (``HB1xp67``)                   1,235  on paths the ECO does not touch
tie cells at delay FIFO and window macros    434    217 removed and 217 added
gates of the ``fine_data`` cones             1,738  616 removed and 1,122 added
repair buffers (update and fix stage)        831    setup on ``fine_data``, slew and load
the rest                                     840    mask stage, checksum sums, length term,
                                                    fill registers, resized and moved cells
============================================ ====== =========================================

- Hold. The ECO's hold repair ran with a margin of 5 ps and reported no violation, then
  padded 1,358 endpoints that met hold narrowly on the global-route estimate of its own
  session: 265 in the parse units, 262 in the resolver's hand-off buffer, 170 in
  ``hold_data``, 107 in the delay FIFO, 95 on the mask start and end registers and the
  rest elsewhere. Those endpoints had met hold at sign-off in the frozen layout with the
  buffers they had. The fill registers launch late enough: ``coarse_fill`` is clocked
  by a leaf behind the coarse frame clock gate (164 ps at FF) and ``fine_data`` by the
  fine gate's leaves (190 ps), and the path between them meets hold by 49.6 ps at FF.
- Tie cells. Repair had given each constant pin a tie cell of its own. The changed
  netlist has one shared tie cell a polarity, and the layout update joins equal
  constant nets, so 217 macro pins were given new tie cells under new names.
- Shifter. Synthesis merged the fill multiplexer into the last levels of the shifter,
  so the update found few frozen nets of the ``fine_data`` cones equal to the new ones.
  It left setup at -548 ps there, and its repair added 591 buffers and resized 587
  cells.
- The 512 gates in front of ``masked_data`` were not among the changes: each kept its
  master and place, and only its lane input moved.

Attempts
--------

Each attempt is ``make eco`` on the frozen fix stage's database, judged by
``signoff run signoff/tucuman_hme_eco.toml --only frozen,placement`` and, for the last
two, ``--only slack,electrical``.

1. ``shifted_fine`` and ``mask_lanes`` kept as nets in the patched RTL, the frozen tie
   cells carried into the changed netlist by name, and the ECO's hold repair margin
   set just under zero. The update brought 737 gates where it had brought 1,493, and
   left 94 frozen cells unused where it had left 754.
2. As 1, with the pins that the update still gave new tie cells put back on their
   frozen tie cells after the update. Hold in mode ``shift`` then read +0.8 ps at FF,
   from ``scan_in[7]`` into the first of the new flops, which the flow had put at the
   head of chain 7 without the padding that the frozen scan inputs have.
3. As 2, with the new flops at the end of chain 7, so that the link from
   ``scan_in[7]`` keeps its frozen padding.

=============================== ========= ========= ========= ========= =========
Figure                          79a41d9   Attempt 1 Attempt 2 Attempt 3 (33e461f)
=============================== ========= ========= ========= ========= =========
cells added                     3,982     1,504     1,287     1,290
cells removed                   957       311       94        92
cells resized                   124       0         0         0
cells moved                     15        0         0         0
changed share of 101,710        4.99%     1.78%     1.36%     1.36%
hold buffers added              1,235     1         1         1
repair buffers added            about 830 about 310 about 310 306
setup, sign-off (ps)            +22.7     not run   +32.6     +31.0
hold, sign-off (ps)             +4.5      not run   +0.8      +5.8
routed setup, flow (ps)         +11.9     +16.8     +16.8     +16.0
=============================== ========= ========= ========= ========= =========

The attempt 3 layout adds 512 ``fine_data`` multiplexers (mostly ``AO32x1`` with an
inverter a lane), 56 flops, about 170 gates for the length term of the checksum, about
90 for the lanes inside the frame, about 75 for the checksum sum lanes, and 306 repair
buffers: 149 for slew and load on the new fan-out (each fill bit drives 64
multiplexers, each mask lane eight and its register) and 157 for setup on
``fine_data``, where the update left -448 ps before the buffering. Its worst hold path
is a frozen scan link (``u_resolver.line_policy[20][1]`` into ``[21][1]``, +5.8 ps at FF),
and its worst setup path runs into the length term of ``patch`` (+31.0 ps at SS). The
final netlist is proved equal to the patched RTL (``make eco-equivalence-final``), and
``make eco-scan-shift`` passes on its eight chains.

Not tried: joining the fill byte to the mask stage at one point. The checksum sums read
``fine_data`` at edge 38, so a fill byte that entered only at ``masked_data`` would need
a correction of the sums by the fill byte times the count of masked header lanes, a new
product on the checksum path, and the two-point form already fits the budget.
