source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/4_place.odb
set report_dir $stage_dir/reports
file mkdir $report_dir

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair
run_hook repair
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints

# reports
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/5_repair_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/5_repair_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_repair_electrical.rpt

# header step loop of each parse unit, by stage
# 1: macro clock to output, bank mux and field selects into the select registers
# 2: compares and length arithmetic into the context registers
# 3: offset add, grant mux and the drive to the macros' address pins
set loop_report [open $report_dir/5_repair_step_loop.rpt w]
puts $loop_report [format "%-6s %-6s %9s  %s" unit stage slack path]
foreach unit {0 1 2 3} {
  set prefix "gen_unit\\\[$unit\\\].u_parse_unit"
  set macros [get_cells $prefix.u_*.u_macro]
  set registers [get_cells $prefix.*]
  set select [get_cells $prefix.select_*]
  set stages [list \
    1 [get_pins -of_objects $macros -filter "direction == output"] $registers \
    2 $select $registers \
    3 $registers [get_pins -of_objects $macros -filter "direction == input"]]
  foreach {stage from to} $stages {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
    puts $loop_report [format "%-6s %-6s %9.1f  %s -> %s" $unit $stage [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $loop_report

close_stage 5_repair
write_verilog $stage_dir/5_repair.v

# congestion of the placed design, from a trial global route that is not saved
global_route -allow_congestion -verbose
