# scripts/clock_targets.tcl, on a saved layout with CLOCK_DB (a .odb) and CLOCK_SPEF, optionally CLOCK_FAULTS
# Core clock insertion delay and skew at SS to every flop and macro clock pin, from extracted parasitics.
source [file join [file dirname [info script]] .. flow settings.tcl]

set insertion_limit 350.0
set skew_limit 80.0

# the block's own targets for release 1.1, tighter than the limits
set insertion_target 320.0
set skew_target 55.0

set macro_pin_count 33

proc stop {text} {
  puts "FAIL $text"
  puts "clock_targets: FAIL"
  exit 1
}

foreach name {CLOCK_DB CLOCK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "$name is not set or names no file"
  }
}

# the slow corner alone
foreach lef $lef_files {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_FAULTS)]} {
  source $::env(CLOCK_FAULTS)
}
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# the late arrival of the rising edge at each clock pin
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

set flops 0
set unclocked {}
set latest {}
set earliest {}
set macros {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set is_macro [expr {$cell in $macro_masters}]
  if {!$is_macro && ![string match SDFH* $cell]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK clk rclk wclk}} continue
    set name [get_full_name $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      # pclk registers carry no core clock
      with_output_to_variable text { report_arrival -digits 3 $pin }
      if {![string match "*(pclk*" $text]} {
        lappend unclocked $name
      }
      continue
    }
    if {$is_macro} {
      lappend macros [list $name $time]
    } else {
      incr flops
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $name]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $name]
    }
  }
}

set failures 0
puts [format "%-64s %10s" "macro clock pin" "SS (ps)"]
foreach entry [lsort -real -decreasing -index 1 $macros] {
  puts [format "%-64s %10.1f" {*}$entry]
}
if {[llength $macros] != $macro_pin_count} {
  puts "FAIL [llength $macros] macro clock pins carry clk, not $macro_pin_count"
  incr failures
}
if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] clock pins see no core clock, such as [lindex $unclocked 0]"
  incr failures
}
if {$flops == 0} {
  stop "no flop carries the core clock"
}
lassign $latest late late_pin
lassign $earliest early early_pin
set skew [expr {$late - $early}]
puts [format "flops %d, macro clock pins %d" $flops [llength $macros]]
puts [format "latest arrival %.1f ps at %s" $late $late_pin]
puts [format "earliest arrival %.1f ps at %s" $early $early_pin]

proc verdict {value bound} {
  expr {$value > $bound ? "missed" : "met"}
}
set rows [list "insertion delay" $late $insertion_limit $insertion_target skew $skew $skew_limit $skew_target]
puts [format "%-18s %7s   %-12s %s" "clock at SS (ps)" value limit target]
foreach {name value limit target} $rows {
  puts [format "%-18s %7.1f   %-12s %s" $name $value "[format %.0f $limit] [verdict $value $limit]" \
    "[format %.0f $target] [verdict $value $target]"]
}
foreach {name value limit target} $rows {
  if {$value > $limit} {
    puts "FAIL $name above the limit"
    incr failures
  }
  if {$value > $target} {
    puts "FAIL $name above the target"
    incr failures
  }
}
if {$failures} {
  puts "clock_targets: FAIL"
  exit 1
}
puts "clock_targets: PASS"
