source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/5_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master DLLx1_ASAP7_75t_L

# the port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
# A synchronizer's first stage goes into the chain together with its second stage, so that it feeds nothing but the
# second stage and never drives a scan output.
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*.first_stage$*} $name]} {
    set mate [$block findInst [string map {first_stage second_stage} $name]]
    if {$mate eq "NULL"} { error "stitch: no second stage for $name" }
    dict set second_stages $name $mate
  }
}
set units [dict create clk {} pclk {}]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_count
  set name [$inst getName]
  if {[string match {*.second_stage$*} $name]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni {clk pclk}} { error "stitch: $name is clocked from '$clock'" }
  set members [list $inst]
  if {[dict exists $second_stages $name]} {
    lappend members [dict get $second_stages $name]
  }
  dict lappend units $clock [concat [center $inst] [list $members]]
}
puts "stitch: $flop_count scan flops, [dict size $second_stages] synchronizers"

proc flops_in {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# serpentine through bands of rows, upward or downward
proc serpentine {units band upward} {
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {[lindex $unit 1] / $band}] $unit
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# a chain climbs the west half of its slice and comes back down the east half, so both ends face the south edge
proc chain_order {units band} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  concat [serpentine [lrange $units 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $units $half end] $band 0]
}

# chains by vertical slices
# The pclk flops open chain 0, whose slice of clk flops is shorter by as many, so that all chains have nearly equal
# length. The APB bridge lies in the west of the south band, next to that slice.
set band [ord::microns_to_dbu 4.32]
set clock_units [lsort -integer -index 0 [dict get $units clk]]
set apb_units [dict get $units pclk]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted [expr {($flop_count * ($chain + 1)) / $chain_count - ($flop_count * $chain) / $chain_count}]
  if {$chain == 0} {
    set wanted [expr {$wanted - [flops_in $apb_units]}]
  }
  set slice {}
  set taken 0
  while {$start < [llength $clock_units] && ($taken < $wanted || $chain == $chain_count - 1)} {
    set unit [lindex $clock_units $start]
    lappend slice $unit
    incr taken [llength [lindex $unit 2]]
    incr start
  }
  lappend chains [chain_order $slice $band]
}

# stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ \[ _ \] _ $ _} [$inst getName]]"]
    $iterm connect $net
  }
  return $net
}

proc link_to {net inst} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# A lockup latch, open while the clock of the flop before it is low, holds that flop's bit for half a cycle, so that
# the next flop still sees it when the two clocks shift in phase.
proc lockup {name flop net} {
  global block db lockup_master
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
  lassign [center $flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# Chain 0 takes the pclk flops after its first clk flop, between two lockup latches, so that its scan ports meet clk
# flops alone, as the other chains' do.
set report [open $stage_dir/6_stitch.chains w]
set lockups 0
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  foreach unit [lindex $chains $chain] {
    lappend flops {*}[lindex $unit 2]
  }
  set apb_first -1
  if {$chain == 0} {
    set apb_flops {}
    foreach unit [chain_order $apb_units $band] {
      lappend apb_flops {*}[lindex $unit 2]
    }
    set apb_first [llength [lindex $chains 0 0 2]]
    set apb_last [expr {$apb_first + [llength $apb_flops]}]
    set flops [concat [lrange $flops 0 [expr {$apb_first - 1}]] $apb_flops [lrange $flops $apb_first end]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set index 0
  foreach inst $flops {
    if {$index == $apb_first} {
      set net [lockup scan_lockup_core [lindex $flops [expr {$index - 1}]] $net]
      incr lockups
    } elseif {$apb_first >= 0 && $index == $apb_last} {
      set net [lockup scan_lockup_apb [lindex $flops [expr {$index - 1}]] $net]
      incr lockups
    }
    link_to $net $inst
    set net [output_net $inst QN]
    incr index
  }

  # the scan output buffer, which read a tie cell until now
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  incr stitched [llength $flops]
  set parity [expr {[llength $flops] % 2 ? "inverted" : "true"}]
  puts $report "chain $chain flops [llength $flops] output $parity first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts "stitch: chain $chain has [llength $flops] flops"
}
close $report
puts "stitch: $lockups lockup latches"

if {$stitched != $flop_count} { error "stitch: $stitched of $flop_count flops are in chains" }

# supplies of the new latches
global_connect

# port buffers
# Every port gets a buffer of its own, which sign-off asks for at each switching port.
buffer_ports

# legal places for the latches and buffers for the long scan input and output nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The buffer at each port is held, because setup repair after the tree once took out the buffers of two APB
# address inputs and left the ports on logic.
set held 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "stitch: $held port buffers held"

run_hook stitch

close_stage 6_stitch
write_verilog $stage_dir/6_stitch.v
