# The router's own netlist update keeps the cells and wires that still serve, places new cells and repairs and
# routes them globally. Every placed cell is locked meanwhile, so that only new cells take places.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
update_layout -setup_margin $::eco_setup_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] $::eco_target
foreach name $held {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
