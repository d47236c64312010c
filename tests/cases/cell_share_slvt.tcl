# a known fault for scripts/cell_share.tcl: every LVT inverter and AO32 turned SLVT, which lifts the share past 25%
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INVx\d|AO32x\d)_ASAP7_75t_L$} $name -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  }
}
