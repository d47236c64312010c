# a known fault for the targets of scripts/clock_targets.tcl: one BUFx4 ahead of the profile table's clock pin,
# which takes that pin about 44 ps later, past the targets of 320 and 55 ps and within the limits of 350 and 80 ps
set pin [get_pins {u_resolver.u_profile.u_macro/clk}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name late_clock_0 -net_name late_clock_0
