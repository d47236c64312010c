Floorplan check on a faulty layout
==================================

``scripts/check_floorplan.tcl`` holds the placed layout to the floorplan and
scan targets. To see that it fails where it should, ``make
check-floorplan-faults`` applies ``tests/cases/floorplan_faults.tcl`` to the
placed DEF of the first netlist before checking. That file plants three
faults: unit 0's column turned to R0 in place, so that its pins face the back
of the delay FIFO; egress bit 7 moved one M6 track below ingress bit 7; and a
cell dropped beside the profile macro's pin edge.

The check reported each of them and ended with a failure::

    FAIL gen_unit\[0\].u_parse_unit.u_state_table.u_macro faces u_datapath.u_delay_fifo.gen_slice\[3\].u_regfile.u_macro across less than 14 um
    FAIL gen_unit\[0\].u_parse_unit.u_window_bank_1.u_macro faces u_datapath.u_delay_fifo.gen_slice\[1\].u_regfile.u_macro across less than 14 um
    FAIL _079726_ stands in the halo of u_resolver.u_profile.u_macro
    FAIL in_data[7] and out_data[7] stand at different heights
    check_floorplan: 8 failures

On the same layout without the faults every item passed, with the
utilization at the start at 52.2%. The chains were not stitched yet, so the
chain count was skipped and said so.

A first attempt at the fault file named the profile macro by its old
instance path and stopped with a Tcl error before any check ran. The check
counted that as a failure too, but it proved nothing, so the file now finds
the macro by the end of its name.
