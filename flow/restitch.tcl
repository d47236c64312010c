source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $stage_dir/7_cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set chain_count 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock nets from a clock pin up to the port, leaf first
proc clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    lappend path [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# scan flops by clock leaf
# A synchronizer's first stage stays followed by its second stage. Where the two stages hang on different leaves,
# the pair closes the first stage's group, so that the chain leaves that leaf from the second stage.
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*.first_stage$*} $name]} {
    set mate [$block findInst [string map {first_stage second_stage} $name]]
    if {$mate eq "NULL"} { error "restitch: no second stage for $name" }
    dict set second_stages $name $mate
  }
}
set leaves [dict create]
set flop_count 0
set unit 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_count
  if {[string match {*.second_stage$*} [$inst getName]]} continue
  set members [list $inst]
  if {[dict exists $second_stages [$inst getName]]} {
    lappend members [dict get $second_stages [$inst getName]]
  }
  set leaf [[$inst findITerm CLK] getNet]
  set path [clock_path $leaf]
  set leaf_name [lindex $path 0]
  if {![info exists lineage($leaf_name)]} {
    set lineage($leaf_name) $path
    set domain($leaf_name) [lindex $path end]
  }
  lassign [center $inst] point_x($unit) point_y($unit)
  lassign [center [lindex $members end]] exit_x($unit) exit_y($unit)
  set two_leaves($unit) [expr {[[[lindex $members end] findITerm CLK] getNet] ne $leaf}]
  set flops($unit) $members
  set leaf_of($unit) $leaf_name
  dict lappend leaves $leaf_name $unit
  incr unit
}

# center and flop count of a group of units
proc measure {group} {
  global leaves point_x point_y size flops
  set units [dict get $leaves $group]
  set sum_x 0
  set sum_y 0
  set size($group) 0
  foreach unit $units {
    set sum_x [expr {$sum_x + $point_x($unit)}]
    set sum_y [expr {$sum_y + $point_y($unit)}]
    incr size($group) [llength $flops($unit)]
  }
  set point_x($group) [expr {$sum_x / [llength $units]}]
  set point_y($group) [expr {$sum_y / [llength $units]}]
}

dict for {leaf units} $leaves {
  if {$domain($leaf) ni {clk pclk}} { error "restitch: leaf $leaf is clocked from '$domain($leaf)'" }
  measure $leaf
}
puts "restitch: $flop_count scan flops on [dict size $leaves] clock leaves, [dict size $second_stages] synchronizers"

# link costs
# A link between two leaves sees the derates on the clock path that the two do not share, and their real skew. In
# the layout of release 1.0, links between leaves of one parent buffer took almost no hold buffers, links whose
# leaves met one level higher took one per eight links, and links above that about one each. The penalty, in um of
# link, therefore grows fast with the depth of the net where the two clock paths meet.
set level_penalty {0 0 20 120 200 260 300}

# Links to the scan ports weigh four times their length, which keeps the chain ends near the ports.
set port_weight 4

proc common_level {a b} {
  global lineage
  set level 0
  foreach net $lineage($a) {
    set other [lsearch -exact $lineage($b) $net]
    if {$other >= 0} {
      return [expr {max($level, $other)}]
    }
    incr level
  }
  return [llength $lineage($a)]
}

proc link_cost {a b} {
  global point_x point_y lineage level_penalty
  set cost [expr {abs($point_x($a) - $point_x($b)) + abs($point_y($a) - $point_y($b))}]
  if {[info exists lineage($a)] && [info exists lineage($b)]} {
    set level [common_level $a $b]
    set cost [expr {$cost + [ord::microns_to_dbu [lindex $level_penalty [expr {min($level, [llength $level_penalty] - 1)}]]]}]
  }
  if {$a in {@in @out} || $b in {@in @out}} {
    set cost [expr {$cost * $::port_weight}]
  }
  return $cost
}

# Costs to the moving points, whose names begin with @, are not kept.
proc edge_cost {a b} {
  global edge_costs
  if {[string index $a 0] eq "@" || [string index $b 0] eq "@"} {
    return [link_cost $a $b]
  }
  if {![info exists edge_costs($a,$b)]} {
    set edge_costs($a,$b) [link_cost $a $b]
    set edge_costs($b,$a) $edge_costs($a,$b)
  }
  return $edge_costs($a,$b)
}

# an open path through the items from the start point to the finish point, nearest neighbour first and then
# improved by reversing segments
proc path_through {items start finish} {
  set order {}
  set here $start
  set left $items
  while {[llength $left]} {
    set best -1
    set best_cost {}
    set index 0
    foreach item $left {
      set cost [edge_cost $here $item]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }

  set count [llength $order]
  set sequence [list $start {*}$order $finish]
  set improved 1
  set passes 0
  while {$improved && $passes < 40} {
    set improved 0
    incr passes
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $sequence [expr {$i - 1}]]
        set b [lindex $sequence $i]
        set c [lindex $sequence $j]
        set d [lindex $sequence [expr {$j + 1}]]
        set gain [expr {[edge_cost $a $b] + [edge_cost $c $d] - [edge_cost $a $c] - [edge_cost $b $d]}]
        if {$gain > 0} {
          set sequence [lreplace $sequence $i $j {*}[lreverse [lrange $sequence $i $j]]]
          set improved 1
        }
      }
    }

    # runs of one to three items moved elsewhere, either way round
    for {set length 1} {$length <= 3} {incr length} {
      for {set i 1} {$i + $length - 1 <= $count} {incr i} {
        set last [expr {$i + $length - 1}]
        set before [lindex $sequence [expr {$i - 1}]]
        set head [lindex $sequence $i]
        set tail [lindex $sequence $last]
        set after [lindex $sequence [expr {$last + 1}]]
        set saving [expr {[edge_cost $before $head] + [edge_cost $tail $after] - [edge_cost $before $after]}]
        for {set j 0} {$j <= $count} {incr j} {
          if {$j >= $i - 1 && $j <= $last} continue
          set p [lindex $sequence $j]
          set q [lindex $sequence [expr {$j + 1}]]
          set base [edge_cost $p $q]
          set forward [expr {[edge_cost $p $head] + [edge_cost $tail $q] - $base}]
          set backward [expr {[edge_cost $p $tail] + [edge_cost $head $q] - $base}]
          if {$saving <= min($forward, $backward)} continue
          set run [lrange $sequence $i $last]
          if {$backward < $forward} {
            set run [lreverse $run]
          }
          set sequence [lreplace $sequence $i $last]
          set place [expr {$j > $last ? $j - $length + 1 : $j + 1}]
          set sequence [linsert $sequence $place {*}$run]
          set improved 1
          break
        }
      }
    }
  }
  lrange $sequence 1 end-1
}

# scan ports
# The ports stand together on the south edge, so every chain leaves from them and comes back to them.
foreach kind {in out} {
  set sum_x 0
  set sum_y 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[$block findBTerm "scan_${kind}\[$chain\]"] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set point_x(@$kind) [expr {$sum_x / $chain_count}]
  set point_y(@$kind) [expr {$sum_y / $chain_count}]
}
set center_x [expr {($point_x(@in) + $point_x(@out)) / 2}]
set center_y [expr {($point_y(@in) + $point_y(@out)) / 2}]

# groups
# The pclk leaves form one group, which chain 0 takes whole between its two lockup latches.
set groups {}
set apb_leaves {}
dict for {leaf units} $leaves {
  if {$domain($leaf) eq "pclk"} {
    lappend apb_leaves $leaf
  } else {
    lappend groups $leaf
  }
}
set weight_x 0
set weight_y 0
set apb_count 0
foreach leaf $apb_leaves {
  set weight_x [expr {$weight_x + $point_x($leaf) * $size($leaf)}]
  set weight_y [expr {$weight_y + $point_y($leaf) * $size($leaf)}]
  incr apb_count $size($leaf)
}
set point_x(@apb) [expr {$weight_x / $apb_count}]
set point_y(@apb) [expr {$weight_y / $apb_count}]
set size(@apb) $apb_count
lappend groups @apb

# sectors
# Groups are dealt to eight sectors by their bearing from the ports, west to east, with equal flop counts. They are
# taken by the subtree under the net two levels above the leaves, so that a sector splits a subtree only where its
# share ends inside it.
proc bearing {x y} {
  global center_x center_y
  expr {atan2($y - $center_y, $x - $center_x)}
}

set subtrees [dict create]
foreach group $groups {
  set top [expr {$group eq "@apb" ? "@apb" : [lindex $lineage($group) [expr {min(2, [llength $lineage($group)] - 1)}]]}]
  dict lappend subtrees $top $group
}
set order {}
dict for {top members} $subtrees {
  set weight_x 0
  set weight_y 0
  set count 0
  foreach group $members {
    set weight_x [expr {$weight_x + $point_x($group) * $size($group)}]
    set weight_y [expr {$weight_y + $point_y($group) * $size($group)}]
    incr count $size($group)
  }
  set top_bearing [bearing [expr {$weight_x / $count}] [expr {$weight_y / $count}]]
  foreach group $members {
    lappend order [list $group $top_bearing [bearing $point_x($group) $point_y($group)]]
  }
}
set ordered {}
foreach entry [lsort -real -decreasing -index 1 [lsort -real -decreasing -index 2 $order]] {
  lappend ordered [lindex $entry 0]
}

# Each sector takes exactly its share of flops, so that it becomes one chain. Where a share ends inside a leaf, the
# leaf is split by bearing, which costs no link because its parts fall into different chains. The sector that the
# pclk group falls into by bearing takes it whole, and the clk flops of that sector are fewer by as many.
set shares {}
for {set sector 0} {$sector < $chain_count} {incr sector} {
  lappend shares [expr {($flop_count * ($sector + 1)) / $chain_count - ($flop_count * $sector) / $chain_count}]
}
set taken 0
foreach group $ordered {
  if {$group eq "@apb"} {
    set apb_sector [expr {int(($taken + $apb_count / 2.0) * $chain_count / $flop_count)}]
    break
  }
  incr taken $size($group)
}
lset shares $apb_sector [expr {[lindex $shares $apb_sector] - $apb_count}]

set sectors [lrepeat $chain_count {}]
set sector 0
set room [lindex $shares 0]
foreach group $ordered {
  if {$group eq "@apb"} continue
  while {$size($group) > $room} {
    set part "$group:$sector"
    set kept {}
    set moved {}
    set units {}
    foreach unit [dict get $leaves $group] {
      lappend units [list $unit [bearing $point_x($unit) $point_y($unit)]]
    }
    foreach entry [lsort -real -decreasing -index 1 $units] {
      set unit [lindex $entry 0]
      if {[llength $flops($unit)] <= $room} {
        lappend moved $unit
        incr room -[llength $flops($unit)]
      } else {
        lappend kept $unit
      }
    }
    if {$room > 0} { error "restitch: sector $sector cannot be filled to its share" }
    if {[llength $moved]} {
      dict set leaves $part $moved
      dict set leaves $group $kept
      set lineage($part) $lineage($group)
      measure $part
      measure $group
      lset sectors $sector [concat [lindex $sectors $sector] [list $part]]
    }
    incr sector
    set room [lindex $shares $sector]
  }
  lset sectors $sector [concat [lindex $sectors $sector] [list $group]]
  incr room -$size($group)
}
lset sectors $apb_sector [concat [lindex $sectors $apb_sector] @apb]

# The sector with the pclk group becomes chain 0, and the others follow in turn.
set sectors [concat [lrange $sectors $apb_sector end] [lrange $sectors 0 [expr {$apb_sector - 1}]]]

# order of the flops
# Each sector runs out from the scan inputs and back to the scan outputs through its groups, each group through its
# flops from the end nearest the previous group towards the next one.
proc order_leaf {leaf next} {
  global leaves two_leaves point_x point_y exit_x exit_y
  set plain {}
  set closing {}
  foreach unit [dict get $leaves $leaf] {
    if {$two_leaves($unit)} {
      lappend closing $unit
    } else {
      lappend plain $unit
    }
  }
  set order [concat [path_through $plain @here $next] $closing]
  set last [lindex $order end]
  set point_x(@here) $exit_x($last)
  set point_y(@here) $exit_y($last)
  return $order
}

set chains {}
foreach sector $sectors {
  set point_x(@here) $point_x(@in)
  set point_y(@here) $point_y(@in)
  set order [path_through $sector @in @out]
  # the pclk group never opens or closes chain 0, so that both scan ports meet clk flops
  set apb_index [lsearch -exact $order @apb]
  if {$apb_index == 0 && [llength $order] > 1} {
    set order [lreplace $order 0 1 [lindex $order 1] @apb]
  } elseif {$apb_index >= 0 && $apb_index == [llength $order] - 1 && [llength $order] > 1} {
    set order [lreplace $order end-1 end @apb [lindex $order end-1]]
  }
  set sequence {}
  set index 0
  foreach group $order {
    incr index
    set next [expr {$index < [llength $order] ? [lindex $order $index] : "@out"}]
    if {$group eq "@apb"} {
      set apb_order [path_through $apb_leaves @here $next]
      set leaf_index 0
      foreach leaf $apb_order {
        incr leaf_index
        set leaf_next [expr {$leaf_index < [llength $apb_order] ? [lindex $apb_order $leaf_index] : $next}]
        lappend sequence {*}[order_leaf $leaf $leaf_next]
      }
    } else {
      lappend sequence {*}[order_leaf $group $next]
    }
  }
  lappend chains $sequence
}

# The pclk flops must form one run inside chain 0, with clk flops on both sides.
set apb_first -1
set apb_last -1
set position 0
foreach unit [lindex $chains 0] {
  if {$domain($leaf_of($unit)) eq "pclk"} {
    if {$apb_first < 0} { set apb_first $position }
    set apb_last [expr {$position + [llength $flops($unit)] - 1}]
  }
  incr position [llength $flops($unit)]
}
if {$apb_first <= 0 || $apb_last >= $position - 1 || $apb_last - $apb_first + 1 != $apb_count} {
  error "restitch: the pclk flops do not form one inner run of chain 0 ($apb_first to $apb_last of $position)"
}
puts "restitch: chain 0 holds the $apb_count pclk flops from position $apb_first"

# links by the clock net that their two flops share
set link_counts [dict create leaf 0 sibling 0 cousin 0 other 0]
set link_length 0
set longest 0
foreach chain $chains {
  set previous {}
  foreach unit $chain {
    foreach inst $flops($unit) {
      lassign [center $inst] x y
      if {$previous ne ""} {
        lassign $previous previous_inst previous_x previous_y
        set length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set link_length [expr {$link_length + $length}]
        set longest [expr {max($longest, $length)}]
        # a second stage may sit alone on a leaf that no group is named after
        foreach clock_net [list [[$previous_inst findITerm CLK] getNet] [[$inst findITerm CLK] getNet]] {
          if {![info exists lineage([$clock_net getName])]} {
            set lineage([$clock_net getName]) [clock_path $clock_net]
          }
        }
        set level [common_level [[[$previous_inst findITerm CLK] getNet] getName] [[[$inst findITerm CLK] getNet] getName]]
        dict incr link_counts [expr {$level < 3 ? [lindex {leaf sibling cousin} $level] : "other"}]
      }
      set previous [list $inst $x $y]
    }
  }
}
puts "restitch: links $link_counts"
puts [format "restitch: %.0f um of links, the longest %.1f um" [ord::dbu_to_microns $link_length] [ord::dbu_to_microns $longest]]

# chain ends
set farthest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [center [lindex $flops([lindex $chains $chain 0]) 0]] x y
  set farthest [expr {max($farthest, abs($x - $point_x(@in)) + abs($y - $point_y(@in)))}]
  lassign [center [lindex $flops([lindex $chains $chain end]) end]] x y
  set farthest [expr {max($farthest, abs($x - $point_x(@out)) + abs($y - $point_y(@out)))}]
}
puts [format "restitch: every chain ends within %.1f um of its ports" [ord::dbu_to_microns $farthest]]

# old links
# Every scan input leaves its net, and so do the latches and the scan output buffers, whose hold is lifted until they
# are joined again. The buffers that repair put on the old links are taken out below once nothing reads them.
proc port_buffer {name} {
  set iterms [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "restitch: $name has no buffer of its own"
  }
  return $inst
}

set loose {}
proc release {iterm} {
  global loose
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend loose [$net getName]
    $iterm disconnect
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach unit [lindex $chains $chain] {
    foreach inst $flops($unit) {
      release [$inst findITerm SI]
    }
  }
  set buffer [port_buffer "scan_out\[$chain\]"]
  $buffer setDoNotTouch 0
  release [$buffer findITerm A]
}
set lockup_core [$block findInst scan_lockup_core]
set lockup_apb [$block findInst scan_lockup_apb]
foreach latch [list $lockup_core $lockup_apb] {
  release [$latch findITerm D]
  release [$latch findITerm CLK]
}

# new links
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ \[ _ \] _ $ _} [$inst getName]]"]
    $iterm connect $net
  }
  return $net
}

# A lockup latch takes the clock of the flop before it and stands next to it.
proc lockup {latch flop net} {
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  lassign [center $flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm Q] getNet
}

set report [open $stage_dir/7_restitch.chains w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[port_buffer "scan_in\[$chain\]"] findITerm Y] getNet]
  set position 0
  set previous NULL
  set members {}
  foreach unit [lindex $chains $chain] {
    foreach inst $flops($unit) {
      if {$chain == 0 && $position == $apb_first} {
        set net [lockup $lockup_core $previous $net]
      } elseif {$chain == 0 && $position == $apb_last + 1} {
        set net [lockup $lockup_apb $previous $net]
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      set previous $inst
      lappend members $inst
      incr position
    }
  }
  set buffer [port_buffer "scan_out\[$chain\]"]
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
  set parity [expr {$position % 2 ? "inverted" : "true"}]
  puts $report "chain $chain flops $position output $parity first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  puts "restitch: chain $chain has $position flops"
}
close $report

# buffers left without loads
proc drop_unread {name} {
  global dropped dropped_hold
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      set driver $iterm
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    incr dropped
    if {[string match hold* [$inst getName]]} {
      incr dropped_hold
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
set dropped 0
set dropped_hold 0
foreach name [lsort -unique $loose] {
  drop_unread $name
}
puts "restitch: $dropped buffers of the old links taken out, $dropped_hold of them hold buffers"

# supplies
# The buffers that the clock tree stage placed by hand get their supply pins here rather than at routing, so that the
# floorplan check also holds on this stage's DEF.
global_connect

# repair and legal places for the new scan nets and the latches
# A link can now hang a long wire on a register output that also drives logic, so setup is repaired once more.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

run_hook restitch

close_stage 7_restitch
