source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
load_libraries
read_verilog $netlist
link_design tucuman_hme
load_constraints
check_constraints
set block [ord::get_db_block]

# macros by master and instance name
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# core size from the cell and macro area at the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![info exists core_width]} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [snap [expr {sqrt($core_area / $aspect)}] $y_step]
  set core_width [snap [expr {$core_height * $aspect}] $x_step]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $die_margin_x
set core_bottom $die_margin_y
set core_right [expr {$die_margin_x + $core_width}]
set core_top [expr {$die_margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $die_margin_x}] [expr {$core_top + $die_margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layers

# delay FIFO in the west region
# Even slices stand in a column at the west edge with their pins facing east, odd slices in a column whose pins face
# west, so that both face the ingress channel between them and slice pairs lie in the order of the data bits.
set fifo [macros_of fakeregfile_64x64 {gen_slice\[(\d+)\]\.u_regfile\.u_macro$}]
if {[llength $fifo] != 9} { error "floorplan: expected 9 delay FIFO macros, found [llength $fifo]" }
set fifo_width [macro_width [lindex $fifo 0]]
set fifo_east [snap [expr {$core_left + $fifo_width + $ingress_channel}] $x_step]
foreach inst $fifo slice {0 1 2 3 4 5 6 7 8} {
  set row [expr {$slice / 2}]
  set y [expr {$core_top - ($row + 1) * $fifo_pitch}]
  if {$slice % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $fifo_east $y] -orientation R0 -exact
  }
}

# parse unit columns, flush with the north edge
# Units pair as mirror images whose pin edges face a shared channel. In each column the state table stands between
# the two window banks, since every header step reads all three.
set x [expr {$fifo_east + $fifo_width}]
foreach unit {0 1 2 3} {
  set column {}
  foreach part {u_window_bank_1 u_state_table u_window_bank_0} {
    set found [macros_of fakeram7_64x256 "gen_unit\\\[($unit)\\\]\\.u_parse_unit\\.$part\\.u_macro\$"]
    if {[llength $found] != 1} { error "floorplan: unit $unit has no single $part macro" }
    lappend column [lindex $found 0]
  }
  set orientation [expr {$unit % 2 == 0 ? "MY" : "R0"}]
  set y $core_top
  foreach inst $column {
    if {$y < $core_top} {
      set y [expr {$y - $stack_gap}]
    }
    set y [expr {$y - [macro_height $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
  set unit_width [macro_width [lindex $column 0]]
  set unit_bottom $y
  set x [expr {$x + $unit_width}]
  if {$unit == 0 || $unit == 2} {
    set x [snap [expr {$x + $pair_channel}] $x_step]
  } elseif {$unit == 1} {
    set x [snap [expr {$x + $clock_channel}] $x_step]
  }
}
set units_east $x

# profile and policy macros in the east half of the south band, flush with the south edge
# The profile and policy 0 stand back to back, and the two policy macros face a shared channel where their read
# data meet.
set policy [macros_of fakeram_256x64 {u_policy_(\d)\.u_macro$}]
set profile [macros_of fakeram7_64x256 {u_(profile)\.u_macro$}]
if {[llength $policy] != 2 || [llength $profile] != 1} { error "floorplan: expected two policy macros and one profile macro" }
set policy_width [macro_width [lindex $policy 0]]
set x [snap [expr {$core_right - $egress_channel - $policy_width}] $x_step]
place_macro -macro_name [[lindex $policy 1] getName] -location [list $x $core_bottom] -orientation R0 -exact
set x [snap [expr {$x - $policy_channel - $policy_width}] $x_step]
place_macro -macro_name [[lindex $policy 0] getName] -location [list $x $core_bottom] -orientation MY -exact
set x [expr {$x - [macro_width [lindex $profile 0]]}]
place_macro -macro_name [[lindex $profile 0] getName] -location [list $x $core_bottom] -orientation R0 -exact
puts [format "floorplan: units end at %.3f, south band %.3f um tall, profile at %.3f" $units_east [expr {$unit_bottom - $core_bottom}] $x]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows and taps
# Rows stop a halo short of each macro. Pieces too short for a tap are dropped, so no cell can land beyond the tap
# distance.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# stream pins
# Ingress and egress bits share one order and one height, from bit 0 of the data at the top of the unit columns.
set die_right [expr {$core_right + $die_margin_x}]
set die_top [expr {$core_top + $die_margin_y}]
set pitch [expr {$stream_pin_tracks * 0.064}]
# the first M6 track (offset 0.016 um, pitch 0.064 um) at least 1 um below the core top
set y [expr {floor(($core_top - 1.0 - 0.016) / 0.064) * 0.064 + 0.016}]
set ingress {}
set egress {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend ingress "in_data\[$bit\]"
  lappend egress "out_data\[$bit\]"
}
foreach name {valid sop eop} {
  lappend ingress in_$name
  lappend egress out_$name
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend ingress "in_empty\[$bit\]"
  lappend egress "out_empty\[$bit\]"
}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend ingress "in_policy\[$bit\]"
}
foreach in_pin $ingress out_pin $egress {
  place_pin -pin_name $in_pin -layer $stream_pin_layer -location [list 0 $y] -force_to_die_boundary
  if {$out_pin ne ""} {
    place_pin -pin_name $out_pin -layer $stream_pin_layer -location [list $die_right $y] -force_to_die_boundary
  }
  set y [expr {$y - $pitch}]
}

# core clock and reset at the middle of the north edge
set middle [snap [expr {$die_right / 2.0}] 0.048]
place_pin -pin_name clk -layer $edge_pin_layer -location [list [expr {$middle + 0.012}] $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer $edge_pin_layer -location [list [expr {$middle + 1.932}] $die_top] -force_to_die_boundary

# apb and scan on the south edge, clear of the profile and policy macros
# Release 1.0 let the pin placer order these pins within their regions. The order follows the netlist, so the pins
# now stand where release 1.0 put them, from its pin list.
source [file join [file dirname [info script]] south_pins.tcl]
foreach port [$block getBTerms] {
  if {[regexp {^(apb_|scan_|pclk$|presetn$)} [$port getName]]} {
    foreach pin [$port getBPins] {
      $pin setPlacementStatus PLACED
    }
  }
}
set unplaced [lmap port [$block getBTerms] { expr {[$port getFirstPinPlacementStatus] eq "NONE" && [$port getSigType] ni {POWER GROUND} ? [$port getName] : [continue]} }]
if {[llength $unplaced]} {
  error "floorplan: pins without a place: $unplaced"
}

close_stage 1_floorplan
