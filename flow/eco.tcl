source [file join [file dirname [info script]] settings.tcl]

# the frozen routed layout, as the fix stage left it
set ::clock_tree_built 1
open_stage $::env(FROZEN_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set frozen_count [llength [$block getInsts]]

# changed netlist
# The netlist with the frozen chains replaces the frozen one. Cells and wires that still serve stay where they are,
# new and changed cells are placed in the gaps near their pins, and timing is repaired on the changed paths alone.
set ::eco_target $::env(ECO_TARGET)
set ::eco_setup_margin 10
run_hook eco_netlist
puts "eco: [llength [$block getInsts]] instances after the update, fillers out"

# hold on the changed paths
estimate_parasitics -global_routing
allow_delay_cells
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# fillers and the changed wires
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L SL} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1
global_connect
check_placement -verbose
check_antennas

# the last violations, as in the frozen flow
set ::fix_setup_margin 10
set ::fix_hold_margin 5
run_hook fix

report_design_area
close_stage 8_fix
