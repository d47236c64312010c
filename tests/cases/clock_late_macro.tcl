# a known fault for scripts/clock_targets.tcl: six buffers ahead of one window bank's clock pin, which puts that
# pin far behind the registers
set pin [get_pins {gen_unit[1].u_parse_unit.u_window_bank_0.u_macro/clk}]
for {set step 0} {$step < 6} {incr step} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name late_clock_$step -net_name late_clock_$step
}
