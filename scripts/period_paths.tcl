# scripts/period_paths.tcl, on a saved layout with PATHS_DB (a .odb), PATHS_SPEF, PATHS_SLACK (ps) and PATHS_OUT (a
# folder), optionally PATHS_PERIOD (a file that sets core_period ahead of the constraints)
source [file join [file dirname [info script]] .. flow settings.tcl]

proc stop {text} {
  puts "period_paths: FAIL, $text"
  exit 1
}

foreach name {PATHS_DB PATHS_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
if {[info exists ::env(PATHS_PERIOD)] && ![file isfile $::env(PATHS_PERIOD)]} {
  stop "PATHS_PERIOD names no file"
}
if {![info exists ::env(PATHS_SLACK)] || ![string is double -strict $::env(PATHS_SLACK)]} {
  stop "PATHS_SLACK is not set or not a number"
}
if {![info exists ::env(PATHS_OUT)]} {
  stop "PATHS_OUT is not set"
}
set threshold $::env(PATHS_SLACK)
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

# layout and constraints
set_thread_count 4
load_libraries
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
if {[info exists ::env(PATHS_PERIOD)]} {
  read_sdc $::env(PATHS_PERIOD)
}
read_sdc $design_root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
puts "period_paths: clk period [get_property [get_clocks clk] period] ps"

# class of a path, first match wins
proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  if {[string match out_* $end]} {
    return egress
  }
  if {[string match in_* $start]} {
    return ingress
  }
  if {[regexp {^(gen_unit\[\d+\]\.u_parse_unit)\.u_\w+\.u_macro/} $start -> unit]
      && [string first $unit. $end] == 0 && ![string match *.u_macro/* $end]} {
    return parse_step
  }
  if {[string match *.u_macro/* $end]} {
    return sram_input
  }
  if {[regexp {^u_datapath\.(patch|out_data)\[} $end]} {
    return patch
  }
  return other
}

set paths [find_timing_paths -path_delay max -corner [sta::find_corner slow] -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $threshold]
if {[llength $paths] == 0} {
  stop "no endpoint under $threshold ps"
}

# one line an endpoint
set classes {parse_step patch egress ingress sram_input crossing other}
set rows {}
foreach path $paths {
  lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [path_class $path] \
    [get_property $path startpoint] [get_property $path endpoint]]
}
set rows [lsort -real -index 1 $rows]
set endpoint_file [open $out_dir/endpoints.txt w]
foreach row $rows {
  lassign $row end slack start class
  puts $endpoint_file [format "%s %.1f %s %s" $end $slack $start $class]
}
close $endpoint_file

# worst path of each class and the worst from another start point, stage by stage
set path_file $out_dir/paths.rpt
close [open $path_file w]
foreach class $classes {
  set members [lsearch -all -inline -index 3 $rows $class]
  set count [llength $members]
  if {$count == 0} {
    puts [format "period_paths: %-10s %6d" $class 0]
    continue
  }
  puts [format "period_paths: %-10s %6d  worst %.1f ps" $class $count [lindex $members 0 1]]
  set shown [lrange $members 0 0]
  set other [lsearch -inline -not -exact -index 2 $members [lindex $members 0 2]]
  if {$other ne ""} {
    lappend shown $other
  }
  foreach member $shown {
    lassign $member end slack start
    set start_pin [lindex $member 4]
    set end_pin [lindex $member 5]
    with_output_to_variable report {
      report_checks -path_delay max -corner [sta::find_corner slow] -from $start_pin -to $end_pin \
        -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1
    }
    if {![string match "*slack*" $report]} {
      stop "no path from $start to $end"
    }
    set file [open $path_file a]
    puts $file "\n$class, [format %.1f $slack] ps, one of $count\n$report"
    close $file
  }
}
puts "period_paths: [llength $rows] endpoints under $threshold ps written to $out_dir"
