# known faults for scripts/check_floorplan.tcl, which must report each of them

set block [ord::get_db_block]

# a unit column turned so that its pins face the back of the delay FIFO
foreach inst [$block getInsts] {
  if {[string match {gen_unit?0?.u_parse_unit.*} [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
  }
}

# egress bit 7 one track below ingress bit 7
set port [$block findBTerm {out_data[7]}]
foreach pin [$port getBPins] {
  foreach shape [$pin getBoxes] {
    set layer [$shape getTechLayer]
    set box [list [$shape xMin] [expr {[$shape yMin] - 64}] [$shape xMax] [expr {[$shape yMax] - 64}]]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer {*}$box
$pin setPlacementStatus FIRM

# a cell dropped beside the pin edge of the profile macro
foreach inst [$block getInsts] {
  if {[string match *u_profile.u_macro [$inst getName]]} {
    set profile $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[[$profile getBBox] xMin] - 200}] [[$profile getBBox] yMin]
    break
  }
}

# the middle macro of unit 1 moved down onto the macro below it
foreach inst [$block getInsts] {
  if {[string match {gen_unit?1?.u_parse_unit.u_state_table.u_macro} [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 1.08]}]
    $inst setPlacementStatus FIRM
  }
}

# the die drawn 10 um wider than the outline
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 10.0]}] [$die yMax]]
