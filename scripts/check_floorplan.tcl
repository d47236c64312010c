# openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_DEF, PLACED_DEF and optionally FLOORPLAN_FAULTS
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc open_def {def} {
  global lef_files
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $def
  if {[info exists ::env(FLOORPLAN_FAULTS)]} {
    source $::env(FLOORPLAN_FAULTS)
  }
  ord::get_db_block
}

set phase [expr {[info exists ::env(CHECK_PHASE)] ? $::env(CHECK_PHASE) : "placed"}]

# utilization at the start, counted as sign-off counts it
if {$phase eq "start"} {
  set block [open_def $::env(FLOORPLAN_DEF)]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set core [$block getCoreArea]
  set share [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  set target [expr {100.0 * $utilization}]
  if {abs($share - $target) > 1.0} {
    fail [format "utilization at the start is %.1f%%, not %.0f%%" $share $target]
  } else {
    pass [format "utilization at the start %.1f%%" $share]
  }
  if {$failures} { exit 1 }
  exit 0
}

set block [open_def $::env(PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline, as the specification fixes it at RTL freeze
set aspect [expr {$die_width / $die_height}]
set area [expr {$die_width * $die_height}]
if {$aspect < 1.595 || $aspect > 1.605} {
  fail [format "die %.3f x %.3f um is %.4f to 1, not 1.6" $die_width $die_height $aspect]
} elseif {$area < 68500 || $area > 70500} {
  fail [format "die area %.0f um2 lies outside 68,500 to 70,500" $area]
} else {
  pass [format "die %.3f x %.3f um, %.4f to 1, %.0f um2" $die_width $die_height $aspect $area]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts [dict create fakeram7_64x256 0 fakeram_256x64 0 fakeregfile_64x64 0]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
if {$counts ne [dict create fakeram7_64x256 13 fakeram_256x64 2 fakeregfile_64x64 9]} {
  fail "macro count by master is $counts"
} else {
  pass "24 macros"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  # fakeram pins lie on one vertical edge on M4, so only R0 and its mirror MY keep them on tracks and facing sideways
  if {$orientation ni {R0 MY}} {
    fail "$name has orientation $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box yMin] % 48 != 0} {
    fail "$name at y [um [$box yMin]] puts its pins off the M4 tracks"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }

  # the pin edge must face a channel at least the tap row minimum wide, clear of other macros
  set reach [ord::microns_to_dbu 14.0]
  if {$orientation eq "R0"} {
    set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  lassign $front left bottom right top
  if {$left < [$core xMin] || $right > [$core xMax]} {
    fail "$name faces the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
      fail "$name faces [$other getName] across less than 14 um"
    }
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {$failures == 0} {
  pass "macros on track, R0 or MY, fixed, inside the core, pin edges facing open channels"
}

# stacked macros
# Macros that share a column keep a gap of at least stack_gap between them, which no row enters.
set before $failures
set gap [ord::microns_to_dbu $stack_gap]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    if {[$other_box yMin] < [$box yMax] || [$other_box yMin] >= [$box yMax] + $gap} continue
    fail [format "%s stands %.3f um above %s, less than %.2f um" [$other getName] \
      [um [expr {[$other_box yMin] - [$box yMax]}]] [$inst getName] $stack_gap]
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
      if {[$other_box yMin] < [$box yMax] || [$other_box yMin] >= [$box yMax] + 2 * $gap} continue
      set left [expr {max([$box xMin], [$other_box xMin])}]
      set right [expr {min([$box xMax], [$other_box xMax])}]
      if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < [$other_box yMin] && [$row_box yMax] > [$box yMax]} {
        fail "row [$row getName] enters the gap between [$inst getName] and [$other getName]"
      }
    }
  }
}
if {$failures == $before} {
  pass [format "stacked macros at least %.2f um apart, with no row between them" $stack_gap]
}

# halos
set before $failures
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top macro
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      fail "[$inst getName] stands in the halo of $macro"
    }
  }
}
if {$failures == $before} {
  pass "no cell in a macro halo"
}

# pins
set before $failures
proc pin_place {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    return {}
  }
  set box [$port getBBox]
  set layers {}
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [lsort -unique $layers]
}

proc edge_of {block x y} {
  set die [$block getDieArea]
  if {$x == [$die xMin]} { return west }
  if {$x == [$die xMax]} { return east }
  if {$y == [$die yMin]} { return south }
  if {$y == [$die yMax]} { return north }
  return inside
}

foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  lassign [pin_place $block $name] x y layers
  if {$x eq ""} {
    fail "$name has no pin"
    continue
  }
  set box [$port getBBox]
  set edge [edge_of $block [expr {[$box xMin] == [$die xMin] ? [$box xMin] : [$box xMax]}] [expr {[$box yMin] == [$die yMin] ? [$box yMin] : [$box yMax]}]]
  switch -glob $name {
    in_* { set wanted west }
    out_* { set wanted east }
    clk - rst_n { set wanted north }
    default { set wanted south }
  }
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, not the $wanted"
  }
  foreach layer $layers {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      fail "$name has a pin on $layer"
    }
  }
}
foreach name {clk rst_n} {
  lassign [pin_place $block $name] x y
  if {abs([um $x] - $die_width / 2.0) > 0.05 * $die_width} {
    fail "$name is [format %.1f [um $x]] um from the west, not at the middle of the north edge"
  }
}

# ingress and egress share bit order and height
set pairs {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend pairs "in_data\[$bit\]" "out_data\[$bit\]"
}
foreach name {valid sop eop} {
  lappend pairs in_$name out_$name
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend pairs "in_empty\[$bit\]" "out_empty\[$bit\]"
}
set last_y {}
foreach {in_pin out_pin} $pairs {
  set in_y [lindex [pin_place $block $in_pin] 1]
  set out_y [lindex [pin_place $block $out_pin] 1]
  if {$in_y ne $out_y} {
    fail "$in_pin and $out_pin stand at different heights"
  }
  if {$last_y ne "" && $in_y >= $last_y} {
    fail "$in_pin breaks the bit order along the west edge"
  }
  set last_y $in_y
}
if {$failures == $before} {
  pass "pins on their edges and layers, ingress and egress in matching order and height"
}

# layers
set before $failures
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set top [lindex [split $value -] end]
  if {$top ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "$setting reaches $top"
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict set supply_layers [[$shape getTechLayer] getName] 1
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    fail "the power grid has no $layer"
  }
}
if {$failures == $before} {
  pass "signal and clock layers end at M7, power mesh on M8 and M9"
}

# supplies
set before $failures
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
if {$failures == $before} {
  pass "every supply pin on its net"
}

# scan
# Repair may buffer scan_en and the chain nets, so each is traced back through buffers and inverter pairs to its
# source, which is returned with the number of inversions on the way.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list $inst $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inversions]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set plain {}
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  # lockup latches sit between chain segments and are no scan cells
  if {[string match DLL* [$master getName]]} continue
  incr flops
  if {![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  lassign [source_of [[$inst findITerm SE] getNet]] source inversions
  if {$source ne $scan_enable || $inversions % 2} {
    fail "[$inst getName] SE is not on scan_en"
  }
  if {[lindex [source_of [[$inst findITerm SI] getNet]] 0] ne $inst} {
    incr stitched
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops have no scan, such as [lindex $plain 0]"
} else {
  pass "$flops flops are scan flops"
}
if {$stitched == 0} {
  puts "skip chains are not stitched yet: each SI reads its own flop"
} else {
  set chains 0
  foreach port [$block getBTerms] {
    if {[string match scan_in* [$port getName]] && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} {
      incr chains
    }
  }
  if {$chains != 8} {
    fail "$chains scan inputs start a chain, not 8"
  } else {
    pass "8 chains start at scan_in"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
