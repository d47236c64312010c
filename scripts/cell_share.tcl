# scripts/cell_share.tcl, on a saved layout with CELLS_DB (a .odb), optionally CELLS_FAULTS
# SLVT share of the standard cells and utilization of the core.
source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_limit 25.0

foreach lef $lef_files {
  read_lef $lef
}
if {![info exists ::env(CELLS_DB)] || ![file exists $::env(CELLS_DB)]} {
  puts "FAIL CELLS_DB is not set or names no file"
  puts "cell_share: FAIL"
  exit 1
}
read_db $::env(CELLS_DB)
if {[info exists ::env(CELLS_FAULTS)]} {
  source $::env(CELLS_FAULTS)
}
set block [ord::get_db_block]

proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Taps, fillers and decaps have no threshold of their own and are left out of the share, but taps count in the
# utilization as sign-off counts it.
set cells 0
set slvt 0
set lvt 0
set used 0.0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set used [expr {$used + [um2 $master]}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + [um2 $master]}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    incr lvt
  } else {
    lappend other $name
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d: LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $cells $lvt $slvt $share $slvt_limit]
puts [format "utilization %.1f%% (cells, taps and macros over %.0f um2 of core)" [expr {100.0 * $used / $core_area}] $core_area]
set failures 0
if {[llength $other]} {
  puts "FAIL [llength $other] cells of another threshold, such as [lindex $other 0]"
  incr failures
}
if {$share > $slvt_limit} {
  puts "FAIL SLVT share above the limit"
  incr failures
}
if {$failures} {
  puts "cell_share: FAIL"
  exit 1
}
puts "cell_share: PASS"
