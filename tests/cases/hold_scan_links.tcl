# a known fault for the hold buffer limits of scripts/hold_buffers.tcl: a buffer ahead of the scan input of 1,001
# flops, one more than the scan links may take
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach inst [$block getInsts] {
  if {$added == 1001} break
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $master hold_fault_$added]
  set link [odb::dbNet_create $block hold_fault_net_$added]
  $scan_in disconnect
  $scan_in connect $link
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link
  incr added
}
