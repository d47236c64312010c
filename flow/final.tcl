source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $stage_dir/8_fix.odb
set_propagated_clock [all_clocks]
set final_dir $stage_dir/final
set report_dir $stage_dir/reports
file mkdir $final_dir $report_dir

# hand-off database, DEF and netlist, written before extraction
write_db $final_dir/tucuman_hme.odb
write_def $final_dir/tucuman_hme.def
write_verilog $final_dir/tucuman_hme.v

# timing on the flow's own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/tucuman_hme.spef
read_spef $final_dir/tucuman_hme.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $report_dir/9_final_skew.rpt
report_clock_latency >> $report_dir/9_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/9_final_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/9_final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/9_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final_electrical.rpt
report_design_area

run_hook final
