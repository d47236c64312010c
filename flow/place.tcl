source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/3_grid.odb

# global placement
global_placement -timing_driven -routability_driven -density $place_density

run_hook place

estimate_parasitics -placement
report_design_area
close_stage 4_place
