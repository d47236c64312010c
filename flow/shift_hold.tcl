source [file join [file dirname [info script]] settings.tcl]

# hold in mode shift
# The flow times mode func alone, where the scan ports are false paths and the clock crossings have no hold check.
# While shifting, both clocks run in phase from the tester, so the scan inputs and the handshake paths between the
# clk and pclk trees need hold repair against the shift constraints.
set_thread_count $thread_count
load_libraries
read_db $stage_dir/7_restitch.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode_constraints shift
source $platform/setRC.tcl
set_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A scan input missed hold by under 1 ps at FF on sign-off's extraction after this repair, and by 3.1 ps with 20 ps
# of padding on the denser power grid. The scan inputs are therefore timed here as arriving 40 ps earlier than the
# constraints allow, which pads those eight paths alone. A margin of 20 ps on every end took 14,785 buffers, most of
# them on chain links.
set_input_delay {*}[at_mean_arrival clk] -min -40 [get_ports scan_in*]
# With scan_en held at 1, the timer passes no clock edge through a clock gate whose test enable is 1, so the flops
# behind the gates, the APB bridge's data words among them, went untimed here, and sign-off (which times them)
# read hold -30.4 ps at FF on the handshake from u_apb_bridge.data_words to u_core_registers.entry_data in release
# 1.1's second run. scan_en stays free in this session: it has no input delay, so it starts no path of its own.
unset_case_analysis [get_ports scan_en]
# Nothing repairs the paths between the two trees after this estimate, since the fix stage times mode func, where
# the two clocks are asynchronous. They get 12 ps more of uncertainty than the constraints give.
set_clock_uncertainty -hold -from [get_clocks pclk] -to [get_clocks clk] 20
set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks pclk] 20
report_worst_slack -min
set block [ord::get_db_block]
set present [dict create]
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
allow_delay_cells
repair_timing -hold -hold_margin 5
# The later stages time mode func alone, and their setup repair took out the two hold buffers of each handshake bit
# where they sat after the multiplexer at the register's input, so sign-off read hold -29.5 ps at FF in
# release 1.1's third run. The buffers of this repair are kept from later repairs.
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $present [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
puts "shift hold: $kept new cells kept from later repairs"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

run_hook shift_hold

close_stage 7_shift
