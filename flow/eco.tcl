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
# The frozen endpoints met hold at sign-off with the buffers they have. With a positive margin the repair pads every
# endpoint that meets hold narrowly on this estimate, most of them on paths that the ECO does not touch, so the
# margin stays just under zero and only real misses are repaired here. The fix stage repairs on extracted wires.
estimate_parasitics -global_routing
allow_delay_cells
repair_timing -hold -hold_margin -0.01
detailed_placement
check_placement -verbose
global_route -start_incremental

# frozen tie cells
# The update joins equal constant nets, and its repair then gives pins far from the joined tie cell new tie cells,
# while the frozen tie cells stay placed with nothing to drive. Each such pin goes back to its frozen tie cell.
set restored 0
set file [open $stage_dir/frozen_chains.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "tie"} continue
  lassign $line - name master net_name load_name load_pin
  set tie [$block findInst $name]
  set load [$block findInst $load_name]
  if {$tie eq "NULL" || $load eq "NULL"} continue
  set output [$tie findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]]
  set net [[$load findITerm $load_pin] getNet]
  if {$net eq "NULL" || [$output getNet] ne "NULL" || [llength [$net getITerms]] != 2} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne $master} continue
  odb::dbInst_destroy $driver
  $output connect $net
  incr restored
}
close $file
puts "eco: $restored tied pins go back to their frozen tie cells"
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

# the last violations, as in the frozen flow, with the port budgets read again on the extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/8_eco.spef
read_spef $stage_dir/8_eco.spef
read_sdc $design_root/constraints/ports.sdc
set ::fix_setup_margin 25
set ::fix_hold_margin 10
run_hook fix
unset_case_analysis [get_ports scan_en]
run_hook fix_limits
set_case_analysis 0 [get_ports scan_en]

report_design_area
close_stage 8_fix
