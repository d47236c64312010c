Runs
====

Each row is one run of the flow. Slacks are at SS with 5% OCV and 25 ps setup
uncertainty; before the clock tree they use ideal clocks and estimated wires.
Hold before the clock tree is timed with ideal clocks. Overflow is the global
router's, where it ran. Area is standard cells and taps, without macros.
Routed rows give sign-off's figures on its own extraction: setup in mode
``func``, and the worst hold over both modes and all corners. DRC counts the
router checker's markers, since the KLayout deck found none.

=============================== ============= ======== ======== ========= ========= ======= ============
Run                             Stage reached WNS (ps) TNS (ps) Hold (ps) Overflow  DRC     Area (um2)
=============================== ============= ======== ======== ========= ========= ======= ============
`first_netlist`_                placement     +59.6    0        -15.1     not run   not run 13,344
`channel_trials`_, as set       placement     +40.7    0        -14.9     0         not run 13,386
`channel_trials`_, pair 23.76   placement     +62.5    0        -14.9     0         not run 13,462
`channel_trials`_, density 0.5  placement     +38.8    0        -14.9     0         not run 13,414
RTL at f2bd653, 75,640 cells    placement     +44.1    0        -14.9     0         not run 13,402
`first_signoff`_, first run     GDS           +34.6    0        -148.0    0         16      15,068
`first_signoff`_, second run    GDS           +36.9    0        +4.6      0         16      15,390
`first_signoff`_, trunk M6, M7  GDS           +31.2    0        +0.9      0         18      15,538
`closure_frozen`_, 1.6 to 1     GDS           +51.8    0        +5.9      0         0       14,517
`power_grid`_, new grid         GDS           +12.6    0        +6.9      0         0       not run
`eco_layout`_, ECO, old grid    GDS           +11.7    0        +8.7      0         not run not run
`signoff_final`_, frozen        GDS           +40.9    0        +6.1      0         0       14,747
`signoff_final`_, ECO           GDS           +22.7    0        +4.5      0         0       15,010
`eco_budget`_, ECO attempt 3    GDS           +31.0    0        +5.8      0         0       14,886
`mutants`_, both levels         RTL           not run  not run  not run   not run   not run not run
`release`_, frozen              GDS           +40.9    0        +6.1      0         0       14,747
`release`_, ECO                 GDS           +31.0    0        +5.8      0         0       14,886
`recovery`_, 1.1 at 1b7ccaf     GDS           +39.8    0        -30.4     0         0       13,815
`recovery`_, 1.1 at 257f7bc     GDS           +51.6    0        +4.3      0         0       13,812
`release`_, 1.1 frozen          GDS           +51.6    0        +7.1      0         0       13,828
`release`_, 1.1 ECO             GDS           +37.8    0        +7.8      0         0       13,977
`speed_grade`_, ECO at 833.3    GDS           -18.5    -320.1   not run   not run   not run not run
`speed_grade`_, grade placed    placement     +18.7    0        not run   not run   not run not run
`speed_grade`_, grade first     GDS           +39.7    0        +7.9      0         0       13,940
`release`_, 1.2 grade           GDS           +39.7    0        +7.9      0         0       13,940
`command_bound`_, mended RTL    RTL           not run  not run  not run   not run   not run not run
`release`_, 1.2.1 at cfedbd7    GDS           not kept not kept -1.3      not kept  not run not kept
`release`_, 1.2.1 frozen        GDS           +24.5    0        +7.0      0         0       13,648
`release`_, 1.2.1 ECO           GDS           +24.5    0        +7.4      0         0       13,788
`release`_, 1.2.1 grade         GDS           +23.0    0        +7.2      0         0       14,118
=============================== ============= ======== ======== ========= ========= ======= ============

The check of the floorplan itself was run once on a layout with planted
faults, in `floorplan_check`_. The scan shift, clock and cell share checks of
the routed layout, with their runs on planted faults, are in
`target_checks`_. The ECO testbench's runs against the frozen RTL, and its
checks on planted reference faults, are in `eco_bench_frozen`_. The counter reads under
traffic, the drops outside the envelope and the seeds of the traffic run are in
`counter_reads`_. The attempts that brought the ECO's changed cells within
its budget are in `eco_budget`_, whose row gives sign-off's slack and electrical checks
alone. The `power_grid`_ and
`eco_layout`_ rows give the flow's own extraction after the fix stage, since no whole
sign-off run was made on those layouts alone. The clock trials are in `clock_margin`_
and the hold buffer counts in `hold_buffers`_. The runs of ``make signoff`` in fresh
clones are in `clean_clone`_ and, for releases 1.0 and 1.1, with the release runs and the DRC
draws of other seeds, in `release`_. The mutant survivors of both levels, the tests that now
catch them and the mutant figures before and after are in `mutants`_. The hand-off
views of both levels, read back into a parent with the block's abstract and
timing models, and the read-back on planted faults, are in `views_readback`_. The baseline of
release 1.0, the clock tree, scan and hold trials toward release 1.1, its sign-off runs
before the release, the hold margin of the routed stage and the ECO on the new database
are in `recovery`_. The baseline of the 1.2 GHz speed grade, release
1.1's layouts timed at 833.3 ps, is in `speed_grade`_. Its row gives the layout tool's
timer on sign-off's extraction, which reads 0.7 ps less than sign-off's timer there. The grade's
placed row is the flow's own timer after placement repair at 833.3 ps, and its first
layout's row is sign-off's, at 833.3 ps. The test of table commands under one-beat
frames in every cycle, before and after the ingress change, is in `command_bound`_. The
first build of release 1.2.1, at cfedbd7, failed sign-off's hold and slew checks on its
frozen level and was stopped there, so its other figures were not kept
(`release`_, Release 1.2.1).

.. _first_netlist: first_netlist.rst
.. _command_bound: command_bound.rst
.. _first_signoff: first_signoff.rst
.. _target_checks: target_checks.rst
.. _floorplan_check: floorplan_check.rst
.. _eco_bench_frozen: eco_bench_frozen.rst
.. _counter_reads: counter_reads.rst
.. _views_readback: views_readback.rst
.. _channel_trials: channel_trials.rst
.. _closure_frozen: closure_frozen.rst
.. _signoff_final: signoff_final.rst
.. _clean_clone: clean_clone.rst
.. _power_grid: power_grid.rst
.. _eco_layout: eco_layout.rst
.. _eco_budget: eco_budget.rst
.. _release: release.rst
.. _clock_margin: clock_margin.rst
.. _hold_buffers: hold_buffers.rst
.. _mutants: mutants.rst
.. _recovery: recovery.rst
.. _speed_grade: speed_grade.rst
