# a known fault for scripts/hold_pairs.tcl: an inverter in place of one leaf buffer of the core clock, so that
# the registers on that leaf see no rising-edge arrival of clk
replace_cell clkbuf_leaf_20_clock_east INVx6_ASAP7_75t_SL
