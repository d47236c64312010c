ECO layout
==========

The fill-byte ECO was laid into the routed frozen database (the fix stage's output
of the layout of commit 9821514) by ``make eco``. The layout update reported::

    Of 75044 inputs of registers, blocks and output ports 772 get another signal.
    1536 gates of the new netlist come ... The solver proved 11633 nets equal and
    gave up on 0.
    Registers, blocks and cells that pair by name: 56 come, 0 go, 0 change their kind
    Of 107911 cells 750 go and 1828 come; 647 pins of cells that stay change nets

The 56 new flops are the fill byte's registers, and the other 17,228 flops, their
scan links, the clock tree and the hold buffers of the frozen layout pair with the
changed netlist unchanged, because the netlist was given the frozen chains first
(``flow/eco_netlist.tcl``). The same steps on the frozen synthesis changed nothing
(0 cells come or go, 0 nets change).

Placement of the new cells
--------------------------

The first run let the update place new cells among the standing ones, which moved
cells aside to make room, and its repair resized cells on the changed paths. The
second run locks every placed cell during the update. Both were counted by sign-off's
frozen check against the frozen final DEF.

=================== ============== ============
Figure              Cells free     Cells locked
=================== ============== ============
cells_added         3,209          3,899
cells_removed       730            953
cells_resized       1,266          118
cells_moved         644            77
all changes         5,849          5,047
share of 265,862    2.20%          1.90%
=================== ============== ============

The frozen database holds 265,862 instances: 99,206 standard cells, 8,705 taps and
157,951 fill and decap cells. Of its 107,911 standard cells and taps, the locked run
changes 4.7%. Of the added cells, 1,262 are hold buffers (``HB1xp67``) on the changed
paths into ``fine_data`` and ``masked_data``, about 1,900 are the new gates of the
changed cones with their tie cells, and about 650 are repair buffers. The cells that
the locked run still moves are hold buffers and cells that the hold repair and the fix
stage's detailed placement shifted after the update. The locked update is the flow's.

Checks of the locked run
------------------------

=============================== ==========================================
Check                           Result
=============================== ==========================================
sign-off frozen                 ports, pins, pin order and outline unchanged
goal ``eco_changed_share``      0.0190 (limit 0.03)
sign-off structure, crossings   pass
scan shift                      8 chains, 17,284 flops, chain 7 of 2,210, pass
insertion delay, skew (SS)      313.1 ps, 62.0 ps (flow's extraction)
SLVT share                      12.2%
floorplan check                 pass
pin comparison                  1,162 pins equal; fails on a pin moved one track
flow's routed timing            setup +11.7 ps, hold +8.7 ps after the fix stage
=============================== ==========================================

The ECO's setup slack on the flow's extraction is 11.7 ps, against about 40 ps on the
frozen layout, because the fill multiplexer sits on the shifted data's path into
``fine_data``.

On the signed-off layout
------------------------

On the final frozen layout (the new power grid, commit 79a41d9) the update reported
``Of 110439 cells 754 go and 1772 come``. The routed ECO left setup at -41.6 ps on the
flow's extraction, on paths through the fill multiplexer, and the fix stage's routed
repair took it to +11.9 ps in two rounds. Sign-off then read +22.7 ps of setup and
passed every check (runs/signoff_final.rst). The frozen check counted 3,982 cells
added, 957 removed, 124 resized and 15 moved, 1.90% of the frozen database's 266,877
instances. Of the 104,952 standard cells and taps of the ECO's layout that is 4.8%,
most of it hold buffers and repair on the changed paths.

The goal above divided by every instance of the frozen database, fill and taps included,
while the frozen check counts no fill cell among the changes. The count was put on like
terms, and the ECO layout was made again within the budget, in runs/eco_budget.rst.
