source [file join [file dirname [info script]] settings.tcl]

# hold in mode shift
# The flow times mode func alone, where the scan ports are false paths and the clock crossings have no hold check.
# While shifting, both clocks run in phase from the tester, so the scan inputs and the handshake paths between the
# clk and pclk trees need hold repair against the shift constraints.
set_thread_count $thread_count
load_libraries
read_db $stage_dir/7_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $design_root/constraints/shift.sdc
source $platform/setRC.tcl
set_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

run_hook shift_hold

close_stage 7_shift
