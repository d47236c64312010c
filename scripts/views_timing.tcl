set platform $::env(FLOW_HOME)/platforms/asap7
set design_root [file normalize [file join [file dirname [info script]] ..]]
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set level [file tail $views]
set failures {}

foreach name [list tucuman_hme.lef tucuman_hme_$corner.lib tucuman_hme_${corner}_arrival.txt] {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    puts "views: $level $corner: view $name is missing"
    puts "views: $level $corner: FAIL"
    exit 1
  }
}

# parent with the block's abstract and timing model
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/tucuman_hme.lef
read_liberty $views/tucuman_hme_$corner.lib
read_verilog $design_root/tests/cases/views_parent.v
link_design hme_parent

set file [open $views/tucuman_hme_${corner}_arrival.txt]
while {[gets $file line] >= 0} {
  if {[llength $line] == 2} {
    set ::block_arrival([lindex $line 0]) [lindex $line 1]
  }
}
close $file
if {[info exists ::env(FLOW_PERIOD_SDC)]} {
  read_sdc $::env(FLOW_PERIOD_SDC)
}
read_sdc $design_root/tests/cases/views_parent.sdc

# port groups, each through the block's own arcs
# A group passes when it has timed setup and hold paths, its worst path starts or ends on a pin of u_hme, and no
# slack is negative.
set groups {
  ingress {-from {in_*}}
  egress {-to {out_*}}
  apb_in {-from {apb_*}}
  apb_out {-to {apb_*}}
  reset {-from {rst_n presetn}}
}
# the resets have no hold check
foreach {group ends} $groups {
  lassign $ends side names
  set ports [get_ports $names]
  set delays [expr {$group eq "reset" ? "max" : "max min"}]
  foreach delay $delays {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      lappend failures "$group $delay has no timed path"
      continue
    }
    set worst [lindex $paths 0]
    set block_pin [expr {$side eq "-from" ? [get_full_name [get_property $worst endpoint]] \
      : [get_full_name [get_property $worst startpoint]]}]
    if {![string match u_hme/* $block_pin]} {
      lappend failures "$group $delay runs from [get_full_name [get_property $worst startpoint]] to\
        [get_full_name [get_property $worst endpoint]], past the block's arcs"
    }
    set slack [get_property $worst slack]
    puts [format "views: %s %s: %-7s %s %4d paths, worst slack %+7.1f ps at %s" $level $corner $group \
      [expr {$delay eq "max" ? "setup" : "hold "}] [llength $paths] $slack $block_pin]
    if {$slack < 0} {
      lappend failures [format "%s %s slack %+.1f ps" $group $delay $slack]
    }
  }
}

report_checks -path_delay max -from [get_ports in_*] -format full_clock_expanded -digits 1
report_checks -path_delay max -to [get_ports out_*] -format full_clock_expanded -digits 1
report_checks -path_delay min -from [get_ports in_*] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_ports out_*] -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "views: %s %s: worst slack setup %+.1f ps, hold %+.1f ps" $level $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  lappend failures "worst slack below zero"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "views: $level $corner: $failure"
  }
  puts "views: $level $corner: FAIL"
  exit 1
}
puts "views: $level $corner: timing PASS"
