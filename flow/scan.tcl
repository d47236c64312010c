source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every DFFHQN becomes the SDFH of the same drive and threshold, which has the same function with SE low. The
# swap keeps the instance name, so that registers still pair with the RTL. SI reads the flop's own QN (D where QN is
# unread) until the chains are stitched after global placement, which leaves the data path unchanged in every mode.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan: no scan twin for $master" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set chain_net [dict get $nets QN]
  if {$chain_net eq "NULL"} {
    set chain_net [dict get $nets D]
  }
  [$scan_inst findITerm SI] connect $chain_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain left without scan"
if {$plain > 0} { error "scan: flops without a scan twin remain" }

run_hook scan

close_stage 2_scan
