set platform $::env(FLOW_HOME)/platforms/asap7
set design_root [file normalize [file join [file dirname [info script]] ..]]
set views $::env(VIEWS_DIR)
set level [file tail $views]
set failures {}

# every view of the level
foreach name {tucuman_hme.gds tucuman_hme.lef tucuman_hme.v tucuman_hme_slow.lib tucuman_hme_fast.lib
    tucuman_hme_slow_arrival.txt tucuman_hme_fast_arrival.txt tucuman_hme_slow.spef tucuman_hme_fast.spef
    tucuman_hme_func.sdc tucuman_hme_shift.sdc} {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    lappend failures "view $name is missing"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "views: $level: $failure"
  }
  puts "views: $level: FAIL"
  exit 1
}

# die and pins of the routed DEF
set def [open $::env(VIEWS_DEF)]
set def_pins [dict create]
set def_directions [dict create]
set in_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {double($x1 - $x0) / $def_units}]
    set die_height [expr {double($y1 - $y0) / $def_units}]
    continue
  }
  if {[string match {PINS *} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {[string match {END PINS*} $line]} break
  if {[regexp {^\s*- (\S+) } $line -> pin]} {
    set shapes {}
    regexp {\+ DIRECTION (\S+)} $line -> direction
    dict set def_directions $pin $direction
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      error "views: pin $pin has orientation $orient, which this check does not handle"
    }
    set boxes {}
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      lappend boxes [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
        expr {round($value * 1000.0 / $def_units)}
      }]]
    }
    dict set def_pins $pin [lsort $boxes]
  }
}
close $def

# parent floorplan with the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $views/tucuman_hme.lef
read_verilog $design_root/tests/cases/views_parent.v
link_design hme_parent

set margin 10.8
set block [ord::get_db_block]
set hme [$block findInst u_hme]
set master [$hme getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
place_macro -macro_name u_hme -location [list $margin $margin] -orientation R0 -exact

# size
puts [format "views: %s: block %.3f x %.3f um, DEF die %.3f x %.3f um" $level $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  lappend failures "the abstract's size differs from the DEF's die"
}

# pins, placed in the parent, in nanometres
proc placed_boxes {inst iterm} {
  lassign [$inst getOrigin] x y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value \
        [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] {
        expr {round([ord::dbu_to_microns $value] * 1000.0)}
      }]]
    }
  }
  lsort $boxes
}

proc shifted {boxes offset} {
  set shift [expr {round($offset * 1000.0)}]
  lmap box $boxes {
    concat [lindex $box 0] [lmap value [lrange $box 1 end] { expr {$value + $shift} }]
  }
}

set matched 0
dict for {pin boxes} $def_pins {
  set iterm [$hme findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend failures "pin $pin is not in the abstract"
    continue
  }
  set placed [placed_boxes $hme $iterm]
  if {$placed ne [lsort [shifted $boxes $margin]]} {
    lappend failures "pin $pin lies elsewhere in the abstract: $placed against [shifted $boxes $margin]"
    continue
  }
  if {[[$iterm getMTerm] getIoType] ne [dict get $def_directions $pin]} {
    lappend failures "pin $pin is [[$iterm getMTerm] getIoType] in the abstract and [dict get $def_directions $pin] in the DEF"
    continue
  }
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    lappend failures "pin $pin is not connected in the parent"
    continue
  }
  incr matched
}
foreach mterm [$master getMTerms] {
  if {![dict exists $def_pins [$mterm getName]]} {
    lappend failures "the abstract has a pin [$mterm getName] that the DEF lacks"
  }
}

# sides and layers
set die_right [expr {round($die_width * 1000.0)}]
set die_top [expr {round($die_height * 1000.0)}]
set sides {}
dict for {pin boxes} $def_pins {
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  if {[llength $boxes] > 1} {
    set side over
  } elseif {$x0 == 0} {
    set side west
  } elseif {$x1 == $die_right} {
    set side east
  } elseif {$y0 == 0} {
    set side south
  } elseif {$y1 == $die_top} {
    set side north
  } else {
    set side inside
  }
  dict incr sides "$side $layer"
}
puts "views: $level: pins $matched of [dict size $def_pins] as in the DEF, block placed at $margin um in the parent"
puts "views: $level: pins by side and layer: [join [lmap {key count} $sides { list {*}$key $count }] {, }]"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "views: $level: $failure"
  }
  puts "views: $level: FAIL"
  exit 1
}
puts "views: $level: floorplan PASS"
