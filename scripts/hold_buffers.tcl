# scripts/hold_buffers.tcl, on a saved layout with HOLD_DB, optionally HOLD_TOTAL_LIMIT, HOLD_SCAN_LIMIT and HOLD_FAULTS
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {[info exists ::env(HOLD_FAULTS)]} {
  source $::env(HOLD_FAULTS)
}

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

# the class of a hold buffer, from the pins at the end of its chain of hold buffers
proc class_of {inst} {
  set frontier [list $inst]
  set classes {}
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      dict set classes ports 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_hold_buffer $sink]} {
        lappend frontier $sink
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set classes scan 1
      } else {
        dict set classes functional 1
      }
    }
  }
  # a chain that also starts at an input port counts with the ports
  set driver_net [[$inst findITerm A] getNet]
  if {$driver_net ne "NULL" && [llength [$driver_net getBTerms]]} {
    dict set classes ports 1
  }
  foreach class {ports functional scan} {
    if {[dict exists $classes $class]} {
      return $class
    }
  }
  return unconnected
}

set counts [dict create scan 0 functional 0 ports 0 unconnected 0]
set masters [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  dict incr counts [class_of $inst]
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "hold buffers by path class"
dict for {class count} $counts {
  puts [format "  %-12s %6d" $class $count]
}
puts [format "  %-12s %6d  (%.1f um2)" total $total $area]
puts "hold buffers by cell"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $masters]] {
  puts [format "  %-22s %6d" $master $count]
}

# counts against limits, where given
set checked 0
set failures 0
foreach {name count variable} [list total $total HOLD_TOTAL_LIMIT "scan links" [dict get $counts scan] HOLD_SCAN_LIMIT] {
  if {![info exists ::env($variable)]} continue
  incr checked
  set limit $::env($variable)
  puts [format "%s %d (limit %d)" $name $count $limit]
  if {$count > $limit} {
    puts "FAIL $name above the limit"
    incr failures
  }
}
if {$failures} {
  puts "hold_buffers: FAIL"
  exit 1
}
if {$checked} {
  puts "hold_buffers: PASS"
}
