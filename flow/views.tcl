# hand-off views of one corner from the final database, VIEW_CORNER slow or fast, VIEW_SDC and VIEW_DIR
# Each corner runs in a session of its own, because with both corners loaded the fast model took the slow corner's
# clock-to-output.
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lef $lef_files {
  read_lef $lef
}
set tag [dict get $corner_libs $corner]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $stage_dir/final/tucuman_hme.odb

# The constraints come without the driving cells of the ports, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $stage_dir/final/tucuman_hme.spef

write_timing_model -library_name tucuman_hme_$corner $view_dir/tucuman_hme_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/tucuman_hme.lef
  write_sdc $view_dir/tucuman_hme.sdc
}
