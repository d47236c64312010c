source [file join [file dirname [info script]] settings.tcl]

# Each corner runs in a session of its own, because with both corners loaded the fast model took the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set_thread_count $thread_count

# one corner's libraries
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
read_db $::env(VIEW_DB)

# The constraints come without the driving cells of the ports, which write_timing_model would count into every arc.
set ::clock_tree_built 1
if {[info exists ::env(FLOW_PERIOD_SDC)]} {
  read_sdc $::env(FLOW_PERIOD_SDC)
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min

# the block's own port slack, for comparison with a parent's reading of the model
foreach {group side ports} {ingress -from in_* egress -to out_* apb_in -from apb_* apb_out -to apb_*} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
    puts [format "views: %s block %-7s %s slack %+.1f ps" $corner $group $delay [get_property $path slack]]
  }
}

write_timing_model -library_name tucuman_hme_$corner $view_dir/tucuman_hme_$corner.lib

# mean clock arrival at the registers
# The port budgets count from it, as the port constraints find it, and the model gives only the earliest and latest
# register, so a parent takes it from this file to place its own ends of the block's ports.
set file [open $view_dir/tucuman_hme_${corner}_arrival.txt w]
foreach clock {clk pclk} {
  set arrival [format %.1f [mean_clock_arrival $clock]]
  puts $file "$clock $arrival"
  puts "views: $corner mean arrival of $clock $arrival ps"
}
close $file
