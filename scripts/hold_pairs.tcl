# scripts/hold_pairs.tcl, on a saved layout with HOLD_DB (a .odb) and HOLD_SPEF, optionally HOLD_FAULTS
source [file join [file dirname [info script]] .. flow settings.tcl]
set started [clock seconds]

proc stop {text} {
  puts "FAIL $text"
  puts "hold_pairs: FAIL"
  exit 1
}

foreach name {HOLD_DB HOLD_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}

# the fast corner alone
foreach lef $lef_files {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[catch { read_db $::env(HOLD_DB) } message]} {
  stop "cannot read $::env(HOLD_DB): $message"
}
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
if {[catch { read_spef $::env(HOLD_SPEF) } message]} {
  stop "cannot read $::env(HOLD_SPEF): $message"
}
if {[info exists ::env(HOLD_FAULTS)]} {
  source $::env(HOLD_FAULTS)
}
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc is_macro {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

# chain ends
# A chain is followed downstream through hold buffers to the first other input pins, which hold_buffers.tcl uses
# to class the chain. Chains that reach a port or end only on scan inputs are left out here.
proc chain_ends {inst} {
  set frontier [list $inst]
  set ends {}
  set ports 0
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      set ports 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend frontier [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        lappend ends $iterm
      }
    }
  }
  set driver_net [[$inst findITerm A] getNet]
  if {$driver_net ne "NULL" && [llength [$driver_net getBTerms]]} {
    set ports 1
  }
  if {$ports} {
    return ""
  }
  return [lsort -unique $ends]
}

# clock tree above a clock pin
# From the leaf net up to the clock port, with the nearest clock gate on the way and the net that feeds the leaf
# driver (the parent).
proc tree_of {net} {
  global trees
  set name [$net getName]
  if {[info exists trees($name)]} {
    return $trees($name)
  }
  set leaf $name
  set parent ""
  set gate ""
  set branch ""
  set depth 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set input [clock_pin $inst]
    } else {
      set input [$inst findITerm A]
    }
    if {[string match clock_branch_* [$inst getName]]} {
      set branch [string range [$inst getName] 13 end]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {$net eq "NULL"} break
    if {$depth == 0} {
      set parent [$net getName]
    }
    incr depth
  }
  set trees($leaf) [dict create leaf $leaf parent $parent gate $gate branch $branch]
  return $trees($leaf)
}

proc relation {launch capture} {
  if {[dict get $launch gate] ne [dict get $capture gate]} {
    return gated
  }
  if {[dict get $launch leaf] eq [dict get $capture leaf]} {
    return leaf
  }
  if {[dict get $launch parent] eq [dict get $capture parent]} {
    return parent
  }
  return subtree
}

# early and late arrival of the rising clock edge at a clock pin, from report_arrival
proc clock_arrival {pin clock} {
  global arrivals
  set name [get_full_name $pin]
  if {[info exists arrivals($name)]} {
    return $arrivals($name)
  }
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set number {-?[0-9]+\.[0-9]+}
  if {![regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late]} {
    stop "cannot read the rising $clock arrival at $name from report_arrival: [join [split [string trim $text] \n] {, }]"
  }
  set arrivals($name) [list $early $late]
  return $arrivals($name)
}

# worst hold path at a chain end
# An end at a register or macro input is a timing endpoint. An end at a logic input is timed through.
proc worst_path {pin} {
  set ends [find_timing_paths -path_delay min -to $pin]
  if {![llength $ends]} {
    set ends [find_timing_paths -path_delay min -through $pin]
  }
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

proc median {values} {
  set count [llength $values]
  if {!$count} {
    return ""
  }
  set sorted [lsort -real $values]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# a pair of launch and capture pins with its class, clock relation and delays
proc pair_of {pin} {
  set end [worst_path $pin]
  if {$end eq ""} {
    return [dict create class g kind unchecked]
  }

  # hold cells on the path, and logic between launch and capture
  set padding 0.0
  set direct 1
  set previous ""
  foreach point [lrange [get_property $end points] 1 end-1] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    set inst [$iterm getInst]
    set arrival [get_property $point arrival]
    if {[is_hold_buffer $inst]} {
      if {[$iterm isOutputSignal]} {
        set padding [expr {$padding + $arrival - $previous}]
      }
    } elseif {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set direct 0
    }
    set previous $arrival
  }
  set launch_pin [get_property $end startpoint]
  set capture_pin [get_property $end endpoint]
  set result [dict create start [get_full_name $launch_pin] stop [get_full_name $capture_pin] \
    slack [get_property $end slack] padding $padding direct $direct kind port]
  if {[sta::Pin_is_top_level_port $launch_pin] || [sta::Pin_is_top_level_port $capture_pin]} {
    return [dict merge $result [dict create class g]]
  }

  # clock tree relation
  set launch_inst [[sta::sta_to_db_pin $launch_pin] getInst]
  set capture_inst [[sta::sta_to_db_pin $capture_pin] getInst]
  set launch_clock [clock_pin $launch_inst]
  set capture_clock [sta::sta_to_db_pin [get_property $end endpoint_clock_pin]]
  if {$launch_clock eq "NULL" || [$launch_clock getNet] eq "NULL" || [$capture_clock getNet] eq "NULL"} {
    return [dict merge $result [dict create class g kind unclocked]]
  }
  set launch_tree [tree_of [$launch_clock getNet]]
  set capture_tree [tree_of [$capture_clock getNet]]
  set relation [relation $launch_tree $capture_tree]
  if {[is_macro $capture_inst]} {
    set class f
  } elseif {[is_macro $launch_inst]} {
    set class e
  } else {
    set class [dict get {leaf a parent b subtree c gated d} $relation]
  }
  set gating ""
  if {$relation eq "gated"} {
    set gating [expr {[dict get $launch_tree gate] eq "" ? "capture gated" :
      [dict get $capture_tree gate] eq "" ? "launch gated" : "two gates"}]
  }

  # clock arrivals
  lassign [clock_arrival [sta::db_to_sta_pin $launch_clock] [get_name [get_property $end startpoint_clock]]] \
    launch_early launch_late
  lassign [clock_arrival [get_property $end endpoint_clock_pin] [get_name [get_property $end endpoint_clock]]] \
    capture_early capture_late
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  if {abs($capture - $capture_late) > 0.5} {
    stop "report_arrival gives $capture_late ps at [get_full_name [get_property $end endpoint_clock_pin]],\
      the hold path $capture ps"
  }
  set skew [expr {$capture + [$end crpr] * 1e12 - $launch_early}]
  set nominal [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
  set data [expr {[get_property $end arrival] - $launch_early - $padding}]
  return [dict merge $result [dict create class $class kind register relation $relation gating $gating \
    skew $skew nominal $nominal hold [expr {[$end margin] * 1e12}] data $data \
    branches "[dict get $launch_tree branch]/[dict get $capture_tree branch]"]]
}

# functional hold buffers and their ends
set buffers {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set chain [chain_ends $inst]
  if {[llength $chain]} {
    lappend buffers [list $inst $chain]
  }
}
if {![llength $buffers]} {
  stop "no functional hold buffer in $::env(HOLD_DB)"
}

# pairs at every chain end, no sampling
set pairs [dict create]
foreach entry $buffers {
  foreach iterm [lindex $entry 1] {
    set key [$iterm getId]
    if {![dict exists $pairs $key]} {
      set pin [sta::db_to_sta_pin $iterm]
      dict set pairs $key [dict merge [pair_of $pin] [dict create pin [get_full_name $pin]]]
    }
  }
}

# each buffer goes with its worst end
set classes {a b c d e f g}
set titles [dict create \
  a "same leaf" \
  b "sibling leaves" \
  c "other subtree" \
  d "clock gate" \
  e "SRAM to register" \
  f "register to SRAM" \
  g "port or no check"]
set ends [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set direct_counts $class 0
  dict set spare_counts $class 0
  dict set ends $class {}
}
set padded [dict create]
foreach entry $buffers {
  lassign $entry inst iterms
  set worst ""
  foreach iterm $iterms {
    set pair [dict get $pairs [$iterm getId]]
    if {$worst eq "" || ([dict exists $pair slack] &&
        (![dict exists $worst slack] || [dict get $pair slack] < [dict get $worst slack]))} {
      set worst $pair
      set worst_key [$iterm getId]
    }
  }
  set class [dict get $worst class]
  dict incr counts $class
  set master [$inst getMaster]
  dict set areas $class [expr {[dict get $areas $class] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[dict exists $worst direct] && [dict get $worst direct]} {
    dict incr direct_counts $class
  }
  if {[dict exists $worst padding] && [dict get $worst slack] - [dict get $worst padding] >= 0} {
    dict incr spare_counts $class
  }
  dict incr padded $worst_key
}
dict for {key count} $padded {
  set pair [dict get $pairs $key]
  dict set pairs $key buffers $count
  set class [dict get $pair class]
  dict set ends $class [concat [dict get $ends $class] [list $key]]
}

# report
puts "hold_pairs: $::env(HOLD_DB)"
puts [format "hold buffers %d, functional %d, every one of %d chain ends timed (no sampling), %d s in all" \
  $total [llength $buffers] [dict size $pairs] [expr {[clock seconds] - $started}]]
puts "Each buffer counts once, with the end of its chain whose hold path is worst. Times are medians over the"
puts "padded ends of a class, in ps at FF in mode func. Skew is the late capture minus the early launch clock arrival"
puts "plus CRPR, nominal skew the same from the mean of early and late arrivals, data the delay from the launch clock"
puts "pin to the capture pin less the hold cells, padding the delay of the hold cells. Direct pairs have only"
puts "buffers, inverters and hold cells between them. Spare buffers pad a path that meets hold here without its"
puts "hold cells (slack minus padding at least 0)."
set columns {buffers um2 ends direct spare nominal skew hold data padding slack}
set layout "%-2s %-18s %7s %7s %5s %6s %6s %7s %6s %5s %6s %7s %6s"
puts [format $layout class "" {*}$columns]
foreach class $classes {
  set rows [lmap key [dict get $ends $class] { dict get $pairs $key }]
  set figures {}
  foreach field {nominal skew hold data padding slack} {
    set values [lmap pair $rows { if {![dict exists $pair $field]} continue; dict get $pair $field }]
    set value [median $values]
    lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  puts [format $layout $class [dict get $titles $class] [dict get $counts $class] \
    [format %.1f [dict get $areas $class]] [llength $rows] [dict get $direct_counts $class] \
    [dict get $spare_counts $class] {*}$figures]
}
puts [format $layout "" total [llength $buffers] [format %.1f [tcl::mathop::+ {*}[dict values $areas]]] \
  [dict size $padded] [tcl::mathop::+ {*}[dict values $direct_counts]] [tcl::mathop::+ {*}[dict values $spare_counts]] \
  "" "" "" "" "" ""]

# buffers of some classes by clock relation, gating, branches or kind
foreach {class field} {e relation f relation c branches d gating d branches g kind} {
  set tally [dict create]
  foreach key [dict get $ends $class] {
    set pair [dict get $pairs $key]
    dict incr tally [dict get $pair $field] [dict get $pair buffers]
  }
  set text [lmap {label count} [lsort -stride 2 -index 1 -integer -decreasing $tally] { string cat "$label $count" }]
  puts "$class buffers by $field: [expr {[llength $text] ? [join $text {, }] : "none"}]"
}

# the most padded end of each class
foreach class $classes {
  set best ""
  foreach key [dict get $ends $class] {
    if {$best eq "" || [dict get $pairs $key buffers] > [dict get $pairs $best buffers]} {
      set best $key
    }
  }
  if {$best eq ""} continue
  set pair [dict get $pairs $best]
  set start [expr {[dict exists $pair start] ? [dict get $pair start] : "-"}]
  set stop [expr {[dict exists $pair stop] ? [dict get $pair stop] : [dict get $pair pin]}]
  puts [format "%s most padded: %d buffers, %s to %s" $class [dict get $pair buffers] $start $stop]
}
puts "hold_pairs: PASS"
