source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $stage_dir/7_shift.odb
set_propagated_clock [all_clocks]
set report_dir $stage_dir/reports
file mkdir $report_dir

# global route
# Without -allow_congestion the router stops on any overflow that it cannot remove, so detailed routing never
# starts on a congested route.
global_route -congestion_iterations 100 -congestion_report_file $report_dir/8_route_congestion.rpt -verbose

# repair on global routes
# Hold waits for the fix stage and extracted wires. On the global routes the clock arrivals stood up to 40 ps off
# the extracted ones, and of the 1,076 hold buffers that release 1.0 put at clock-gated registers, 866 came from a
# repair here and were not needed on the extracted layout.
estimate_parasitics -global_routing
global_route -start_incremental
# Sign-off read a scan enable pin of release 1.1's first run at 0.337 ns, over the 0.32 ns limit, where the flow's
# extraction saw none, so slews keep a fifth of their limit in hand.
repair_design -slew_margin 20
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas
repair_antennas

run_hook global_route

# fillers
# Every row is filled for the rules on the cells' well and implant layers, with cells of each threshold so that the
# implants stay continuous. Decaps go first, which takes the filler count from about 930,000 to a tenth of that, and
# they are placed before detailed routing so that the router keeps its wires clear of their M1 shapes.
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L SL} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers

# detailed route
detailed_route -output_drc $report_dir/8_route_drc.rpt -verbose 1

run_hook detailed_route

global_connect
check_placement -verbose
check_antennas

close_stage 8_route
