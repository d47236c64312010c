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
