Runs
====

Each row is one run of the flow. Slacks are at SS with 5% OCV and 25 ps setup
uncertainty; before the clock tree they use ideal clocks and estimated wires.
Hold before the clock tree is shown but not repaired. Overflow is the global
router's, where it ran. Area is standard cells and taps, without macros.

============================ ============= ======== ======== ========= ========= ======= ============
Run                          Stage reached WNS (ps) TNS (ps) Hold (ps) Overflow  DRC     Area (um2)
============================ ============= ======== ======== ========= ========= ======= ============
`first_netlist`_             placement     +59.6    0        -15.1     not run   not run 13,344
============================ ============= ======== ======== ========= ========= ======= ============

The check of the floorplan itself was run once on a layout with planted
faults, in `floorplan_check`_.

.. _first_netlist: first_netlist.rst
.. _floorplan_check: floorplan_check.rst
