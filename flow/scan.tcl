source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_swap.tcl]

# scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
swap_scan_flops $block $scan_enable

run_hook scan

close_stage 2_scan
