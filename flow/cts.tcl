source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/6_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $stage_dir/reports
file mkdir $report_dir

proc macro_column {unit part} {
  set inst [[ord::get_db_block] findInst "gen_unit\\\[$unit\\\].u_parse_unit.$part.u_macro"]
  if {$inst eq "NULL"} { error "cts: no $part macro in unit $unit" }
  return [$inst getBBox]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock wires
# The kit's estimate for clock wires is far above what the tree gets on M5 and up, and would make the builder add
# buffers for delay that the routed tree does not have.
set_wire_rc -clock -layer M5

# planned trunk
# The root stands right below the clock port at the middle of the north edge, and the trunk runs south from it to
# three branch buffers: the west branch serves the delay FIFO, the ingress and units 0 and 1, the middle branch
# units 2 and 3, and the east branch the resolver and the egress. The south band goes with the branch above it. A
# root 36 um west of the port, in the channel between units 1 and 2, gave 23 ps more insertion delay on the routed
# layout.
set core [$block getCoreArea]
set unit1 [macro_column 1 u_state_table]
set unit2 [macro_column 2 u_state_table]
set unit0 [macro_column 0 u_state_table]
set unit3 [macro_column 3 u_state_table]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set west_edge [$unit1 xMax]
set east_edge [$unit3 xMax]
set branches [list \
  west [expr {([$unit0 xMax] + [$unit1 xMin]) / 2}] $middle_y \
  middle [expr {([$unit2 xMax] + [$unit3 xMin]) / 2}] $middle_y \
  east [expr {([$unit3 xMax] + [$core xMax]) / 2}] $middle_y]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]

set root [odb::dbInst_create $block $trunk_master clock_trunk_root]
set port_box [[$block findBTerm clk] getBBox]
$root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMax] - [ord::microns_to_dbu 6.0]}]
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk

set branch_nets {}
foreach {name x y} $branches {
  set buffer [odb::dbInst_create $block $trunk_master clock_branch_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  dict set branch_nets $name $net
}

# sinks to branches by the column edges
set core_clock [[$block findBTerm clk] getNet]
set moved 0
foreach iterm [$core_clock getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$x < $west_edge} {
    set name west
  } elseif {$x < $east_edge} {
    set name middle
  } else {
    set name east
  }
  $iterm disconnect
  $iterm connect [dict get $branch_nets $name]
  incr moved
}
[$root findITerm A] connect $core_clock
puts "cts: $moved sinks moved to the branches"

create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net clock_trunk
detailed_placement

# the tree below the trunk, and pclk's own
# Both trees are built from their clock sources, so that the registers behind the clock gates are balanced against
# the rest. The trunk buffers are held, and the tree goes on below them.
set_dont_touch [list clock_trunk_root {*}[lmap name [dict keys $branch_nets] { string cat clock_branch_ $name }]]
set ::tree_options {}
run_hook cts_tree
clock_tree_synthesis \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -apply_ndr half \
  {*}$::tree_options

# The builder puts a root buffer of its own at the clock port, beside the trunk's root, which only adds a stage.
# It counts as the port's buffer, which the resizer keeps, so it is taken out by hand and the trunk root becomes
# the port's buffer.
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root || ![string match BUF* [[$inst getMaster] getName]]} continue
  set root_net [[$inst findITerm Y] getNet]
  if {[llength [$root_net getITerms]] != 2 || [[$root findITerm A] getNet] ne $root_net} {
    error "cts: [$inst getName] at the clock port drives more than the trunk root"
  }
  set name [$inst getName]
  $root setDoNotTouch 0
  [$root findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $root_net
  [$root findITerm A] connect $port_net
  $root setDoNotTouch 1
  puts "cts: $name taken out between the clock port and the trunk root"
}

# trunk nets
# The builder buffers the trunk between the root and the branch buffers, so the rule and the layers go on every net
# from the root down to the branches once the tree stands.
set trunk_nets {}
set frontier [list [[$root findITerm Y] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend trunk_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clock_branch_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} { error "cts: [$inst getName] stands on the trunk" }
    lappend frontier [[$inst findITerm Y] getNet]
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set ::trunk_nets $trunk_nets
run_hook cts_trunk
puts "cts: [llength $trunk_nets] trunk nets from the root to the branches"

# branch delays
# On every routed trial the west branch came 15 to 31 ps after the east one, while the builder's estimate had them
# level. The west branch's first net runs round the macro columns of units 0 and 1, which the estimate does not see.
# Buffers ahead of the middle and east branch buffers, put in after the tree is built, make up for it: one for the
# middle branch and two for the east one, whose sinks came earliest, about 15 ps a buffer.
foreach {name count} {middle 1 east 2} {
  set branch [$block findInst clock_branch_$name]
  lassign [$branch getLocation] x y
  $branch setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins clock_branch_$name/A] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.0 + 2.0 * $index}]] \
      -buffer_name clock_delay_$name -net_name clock_delay_$name
  }
  $branch setDoNotTouch 1
  set_dont_touch [get_cells clock_delay_$name*]
}
detailed_placement

# timing with the tree
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock pins
# The SRAM clock pins are sinks of the tree, which clocks them about 20 ps ahead of the registers. Each pin that the
# estimate puts less than 10 ps after the earliest register of clk gets a buffer in front, which brings it into the
# registers' spread. Early SRAM clocks need fewer hold buffers at the SRAM inputs, so the rest stay as the tree left
# them.
proc core_clocked {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set next [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$next eq "NULL"} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

set register_arrivals {}
set macro_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    if {[core_clocked [$inst findITerm CLK]]} {
      lappend register_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lappend macro_sinks $iterm
      }
    }
  }
}
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set delayed 0
foreach iterm $macro_sinks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[get_property $pin arrival_max_rise] >= $earliest + 10.0} continue
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_macro_delay -net_name clock_macro_delay
  incr delayed
}
puts [format "cts: %d of %d macro clock pins delayed, earliest register at %.1f ps" $delayed [llength $macro_sinks] $earliest]
detailed_placement
estimate_parasitics -placement

# pclk latency
# In mode shift both clocks come from the tester in phase, and the library's D hold check has no scan enable
# condition, so the handshake paths between the two trees keep a hold check there. A delay chain at the root of the
# pclk tree brings its registers to within a buffer of the core clock's mean arrival.
set core_mean [mean_clock_arrival clk slow]
set apb_port [$block findBTerm pclk]
set pin_box [$apb_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set delays 0
while {[set gap [expr {$core_mean - [mean_clock_arrival pclk slow]}]] > 20.0} {
  if {$delays == 16} { error "cts: pclk is still $gap ps ahead of clk after $delays delay buffers" }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$apb_port getNet] getName] \
    -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 3.0}]] \
    -buffer_name pclk_delay -net_name pclk_delay
  estimate_parasitics -placement
  incr delays
}
puts [format "cts: %d delay buffers put pclk %.1f ps ahead of the core clock's mean of %.1f ps" $delays $gap $core_mean]
detailed_placement
report_clock_skew > $report_dir/7_cts_skew_before_repair.rpt
report_clock_latency >> $report_dir/7_cts_skew_before_repair.rpt

# repair with both corners loaded
repair_design
repair_timing -setup
allow_delay_cells
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

run_hook cts

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $report_dir/7_cts_skew.rpt
report_clock_latency >> $report_dir/7_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/7_cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/7_cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/7_cts_paths.rpt
report_design_area

close_stage 7_cts
write_verilog $stage_dir/7_cts.v
