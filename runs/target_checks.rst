Target checks on the routed layout
==================================

Three project scripts hold the routed layout to the targets that sign-off
does not measure. Each was run on the second sign-off run's layout, and once on
a copy with a known fault from ``tests/cases/``, where it must fail.

======================== ============================== ======================
Script                   Target                         Layout of the second
                                                        sign-off run
======================== ============================== ======================
``scan_shift``           every chain shifts at 5 ns     8 chains, 17,228 flops,
                                                        no mismatch
``clock_targets.tcl``    insertion at most 350 ps, skew 324.7 ps, 48.6 ps
                         at most 80 ps, at SS
``cell_share.tcl``       SLVT at most 25% of cells      6.9%, utilization
                                                        58.1%
======================== ============================== ======================

The shift simulation drives a random pattern into all eight scan inputs with
both clocks in phase and compares each scan output with its input delayed by
the chain's length, inverted where the chain has an odd number of flops,
since ``SDFHx1`` has only QN. It ran on the final netlist with the kit's cell
models and without timing checks. The clock script reads the flow's own
extraction at SS alone and lists all 33 macro clock pins. Window bank 1 of
unit 0 is the latest at 324.7 ps and the earliest flop arrives at 276.1 ps.

Faults
------

``make scan-shift-faults`` ties SI of the last flop of chain 3 low
(``tests/cases/scan_broken_chain.py``)::

    SCAN MISMATCH chain 3 cycle 2153: out 1, expected 0
    SCAN chain 3 length 2154 checked 257 errors 132
    SCAN SHIFT FAIL

The other seven chains stayed clean.

``make check-clock-faults`` puts six buffers ahead of one window bank's clock
pin (``tests/cases/clock_late_macro.tcl``)::

    insertion delay 479.5 ps at gen_unit[1].u_parse_unit.u_window_bank_0.u_macro/clk (limit 350)
    skew 203.4 ps (limit 80)
    clock_targets: FAIL

``make check-cells-faults`` turns every LVT inverter and AO32 into SLVT
(``tests/cases/cell_share_slvt.tcl``)::

    cells 104620: LVT 71329, SLVT 33291 (31.8%, limit 25%)
    cell_share: FAIL

Each fault case made its target fail with exit status 1, and each clean run
passed.
