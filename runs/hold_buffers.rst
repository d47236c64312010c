Hold buffers by path class
==========================

The first sign-off layout took 14,206 hold buffers after the clock tree and
2,977 after routing, built from ordinary buffers. The flow's dont_use list
barred every ``*xp*`` cell to keep tiny cells off crowded pins, and with them
the library's delay cells ``HB1xp67`` to ``HB4xp67``, which give the most
delay for their area. The delay cells are now free for hold repair alone
(``allow_delay_cells`` in the clock tree, shift hold, routing and fix stages).
Synthesis and setup repair still never see them.

``scripts/hold_buffers.tcl`` counts the hold buffers of a saved layout by the
pins at the end of each chain of them: a scan input (a chain link), any other
register or macro input (functional), or a port.

Both runs start from the same stitched placement on the new outline (commit
7350ab1); the first is that commit with the three ``allow_delay_cells`` calls
taken out.

=============================== ============== ============== ============
Class                           Without delay  With delay     After the
                                cells          cells          root buffer
                                                              fix
=============================== ============== ============== ============
Scan links                      5,201          6,680          6,599
Functional paths                16,284         7,552          7,388
Ports                           79             49             66
All                             21,564         14,281         14,053
Area (um2)                      1,789.2        1,038.7        1,019.7
=============================== ============== ============== ============

The delay cells cut the functional hold buffers by more than half and the
hold buffer area by 42%. The scan links take somewhat more buffers with delay
cells, since the repair now pads them in smaller steps. SLVT cells stay at
11.7% (``scripts/cell_share.tcl``).

Not done: ordering the scan chains by clock leaf once the tree stands. The
chains are stitched by placement before the tree is built, and about 6,600
buffers sit on chain links between flops of different leaves. Restitching
after the tree would take most of them out, at the cost of a second
stitching stage and new chain files for the shift simulation. It was left out
because the hold repair holds every link and the SLVT and area targets are
met with these buffers.
