source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $stage_dir/8_route.odb
set_propagated_clock [all_clocks]
set report_dir $stage_dir/reports
file mkdir $report_dir

# violations on the flow's own extraction, before and after the fix
proc report_violations {file} {
  global platform stage_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/8_fix.spef
  read_spef $stage_dir/8_fix.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
}

report_violations $report_dir/8_fix_before.rpt

# The port budgets count from the register nearest the mean clock arrival, which open_stage chose with no parasitics
# read. Sign-off chooses it on its extraction, and on release 1.2.1's first frozen layout its choice arrived 8.2 ps
# earlier at FF, so an ingress path that this stage read at +10.4 ps failed hold by 1.3 ps there. The budgets are
# read again on the extraction.
read_sdc $design_root/constraints/ports.sdc
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/8_fix_hold_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/8_fix_setup_before.rpt

# The last setup, hold, slew and capacitance violations are repaired on the routed design, with new and resized
# cells placed and routed incrementally around the standing wires. The setup margin keeps 25 ps in hand at SS, which
# the block's release targets ask of sign-off. The hold margin is the 5 ps that those targets ask, and 5 ps more:
# on the frozen layout of release 1.1's first sign-off run, the flow's extraction read hold at the fast corner up to
# 4.3 ps better than sign-off's extraction did at the same endpoint (SRAM data inputs most of all), and sign-off's
# timer read a further 0.8 ps less at the worst one (runs/recovery.rst, Hold margin of the routed stage).
set ::fix_setup_margin 25
set ::fix_hold_margin 10
allow_delay_cells
run_hook fix

# the scan enable tree
# Mode func holds scan_en at 0, and the timer gives the nets behind a constant no slew, so the repair above never
# sees the tree. Sign-off checks their slew in every mode and read 0.37 ns against 0.32 ns at SS on release 1.2.1's
# first frozen layout. Its limits are repaired with scan_en free, which starts no path, having no input delay.
unset_case_analysis [get_ports scan_en]
run_hook fix_limits
set_case_analysis 0 [get_ports scan_en]

global_connect
check_placement -verbose
report_violations $report_dir/8_fix_after.rpt
report_design_area

close_stage 8_fix
