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
read_sdc $design_root/constraints/shift.sdc
source $platform/setRC.tcl
set_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A scan input missed hold by under 1 ps at FF on sign-off's extraction after this repair, and by 3.1 ps with 20 ps
# of padding on the denser power grid. The scan inputs are therefore timed here as arriving 40 ps earlier than the
# constraints allow, which pads those eight paths alone. A margin of 20 ps on every end took 14,785 buffers, most of
# them on chain links.
set_input_delay {*}[at_mean_arrival clk] -min -40 [get_ports scan_in*]
# The handshake paths between the two trees missed hold by up to 28 ps at FF on sign-off's extraction in release
# 1.1's first run, after 5 ps of margin on this estimate, because the clk branches that they end on came later once
# routed. They are repaired here with 40 ps more of uncertainty.
set_clock_uncertainty -hold -from [get_clocks pclk] -to [get_clocks clk] 48
set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks pclk] 48
report_worst_slack -min
allow_delay_cells
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

run_hook shift_hold

close_stage 7_shift
