Pair channel width and placement density
========================================

The wire demand map of the first placements (``make pictures``,
``5_repair_congestion.png``) showed the hottest areas in the two pair
channels, where each unit column's 523 pins on one 140 um edge meet the step
logic, and in spots of the resolver region. The global router cleared all
overflow, but reported 10% of the die above what detailed routing can fill,
with the tightest gcell at a pair channel. Two changes aimed at those channels
were tried on one netlist, each from the floorplan on, against the same
netlist with the settings as committed.

=============================== =========== =========== ===========
Figure                          As set      Pair        Density
                                            channels    0.50
                                            23.76 um
=============================== =========== =========== ===========
Setup WNS, placed (ps)          +40.7       +62.5       +38.8
Worst stage 1 of the step loop  58.9        74.9        60.8
Worst stage 3 of the step loop  63.2        90.5        49.8
Global route usage              17.6%       17.4%       18.8%
Die above detailed capacity     10.0%       12.3%       12.3%
Tightest gcell                  121%        123%        130%
Wire length (um)                1,358,089   1,348,616   1,446,126
Hold buffers before the tree    155         238         312
=============================== =========== =========== ===========

Neither change relieved the channels. Wider pair channels let the step logic
spread along the pin edges and gained 22 ps, but the 9.5 um they took from the
east region crowded the resolver, and the share of the die above capacity
rose. A lower density spread the cells further apart, which lengthened the
wires by 6% and made the tightest gcell worse. The channels and the density
stay as set, and the timing gain of wider channels is one draw of the placer,
which moves by 1 to 2% of the period between seeds.

The hot spots that remain lie at the unit columns' pin edges, where 256
read-data and 256 write-data pins of each macro meet the logic. They are for
the router to prove. If detailed routing fails there, the next step is to give
each pair channel room at the expense of the clock channel, whose rows are
nearly empty in every run.
