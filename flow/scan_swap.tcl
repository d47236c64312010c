# Every DFFHQN becomes the SDFH of the same drive and threshold, which has the same function with SE low. The swap
# keeps the instance name, so that registers still pair with the RTL. SI reads the flop's own QN (D where QN is
# unread) until the chains are stitched, which leaves the data path unchanged in every mode.
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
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

  # Synthesis ties the test enable of the clock gates that it infers low. They take scan_en as the RTL's own gates
  # do, so that the flops behind them shift.
  set test_enables 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr test_enables
  }
  puts "scan: $test_enables clock gates take scan_en"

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
}
