Sign-off of both levels
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of main at commit
79a41d9 (runs/clean_clone.rst gives the attempts before it). The flow built both
levels there from an empty build folder, and sign-off ran on each, followed by the
project's target checks, whose clock check read sign-off's own SS extraction.

Frozen level
------------

The run took 51 minutes and ended::

    SIGNOFF PASS tucuman_hme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote the figures to runs/signoff.csv.

=================================== ==============================================
Item                                Result
=================================== ==============================================
setup, func, SS                     +40.9 ps
hold, worst over modes and corners  +6.1 ps at FF, into ``u_datapath.window_data[338]``
shift setup, SS                     +812 ps
port skew, clk at SS                39.7 ps (limit 44.4 ps)
static IR drop                      2.01% (14.0 mV) VDD, 2.24% (15.7 mV) VSS
power                               178.3 mW (clock network 7.3, registers 15.0,
                                    combinational 12.1, macros 143.9)
routing, DRC, LVS                   pass, no marker
goals                               die 70,238 um2, aspect 1.6000
coverage                            99.3% lines, 98.2% branches
mutants                             26 of 30 and 16 of 20
=================================== ==============================================

Target checks of the same make call:

=================================== ==============================================
Script                              Result
=================================== ==============================================
``scripts/scan_shift``              8 chains, 17,228 flops, pass
``scripts/clock_targets.tcl``       insertion 344.5 ps, skew 73.6 ps, over 16,912
                                    flops and 33 macro clock pins, pass
``scripts/cell_share.tcl``          SLVT 9.9%, utilization 57.5% routed, pass
=================================== ==============================================

ECO level
---------

The ECO's run followed in the same make call, on the ECO made by ``make eco`` on the
frozen fix stage's database. It took 48 minutes and ended::

    SIGNOFF PASS tucuman_hme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ==============================================
Item                                Result
=================================== ==============================================
frozen                              ports, pins, pin order and outline unchanged
changed instances                   3,982 added, 957 removed, 124 resized, 15 moved:
                                    5,078, 1.90% of the frozen database's 266,877
                                    (goal ``eco_changed_share`` at most 3%)
setup, func, SS                     +22.7 ps
hold, worst over modes and corners  +4.5 ps at FF in mode shift, ``scan_in[7]`` into
                                    the head of chain 7
port skew, clk at SS                39.4 ps (limit 44.4 ps)
static IR drop                      2.01% (14.1 mV) VDD, 2.24% (15.7 mV) VSS
power                               178.7 mW (clock network 7.3, registers 15.0,
                                    combinational 12.5, macros 143.9)
routing, DRC, LVS                   pass, no marker
bench                               12 runs of the ECO testbench, latency 40 cycles,
                                    spread 0, 100% carried
coverage                            99.3% lines, 98.2% branches of the patched RTL
mutants                             26 of 30 and 16 of 20
equiv, rtl                          the ECO's final netlist against its synthesis
                                    and against the patched RTL
=================================== ==============================================

Target checks of the same make call, on the ECO's layout:

=================================== ==============================================
Script                              Result
=================================== ==============================================
``scripts/scan_shift``              8 chains, 17,284 flops (chain 7 of 2,210), pass
``scripts/clock_targets.tcl``       insertion 344.8 ps, skew 73.7 ps, over 16,968
                                    flops and 33 macro clock pins, pass
``scripts/cell_share.tcl``          SLVT 10.5%, utilization 57.9% routed, pass
``scripts/check_floorplan.tcl``     all checks pass on the ECO's layout
``scripts/compare_pins.py``         1,162 pins equal to the frozen layout's
=================================== ==============================================

The whole make call took 100 minutes of sign-off and checks, after 7 minutes of flow
for the frozen level and 4 for the ECO in the earlier call of the same clone, and
ended with exit status 0. Both runs wrote their figures to runs/signoff.csv.
``signoff run --release`` was not run on either configuration.
