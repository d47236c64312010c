source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# The changed design's synthesized netlist gets the frozen layout's scan flops and chains, so that the layout update
# that follows sees only the functional change and leaves the chains, their repair and the clock tree as they are.
load_libraries
read_verilog $::env(ECO_SYNTH)
link_design tucuman_hme
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
swap_scan_flops $block $scan_enable

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: $name is not in the changed netlist" }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ \[ _ \] _ $ _} [$inst getName]]"]
    $iterm connect $net
  }
  return $net
}

proc source_net {kind name} {
  set block [ord::get_db_block]
  switch $kind {
    port {
      set port [$block findBTerm $name]
      set net [$port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
      }
      return $net
    }
    flop { return [output_net [find $name] QN] }
    latch { return [output_net [find $name] Q] }
  }
}

proc link_to {net inst pin} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# frozen chains
set links {}
set latches {}
set outputs {}
set next {}
set heads {}
set ties {}
set file [open $::env(CHAINS_IN)]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    si {
      lassign $line - flop kind source
      dict set links $flop [list $kind $source]
      dict set next $source $flop
      if {$kind eq "port"} {
        dict set heads $source $flop
      }
    }
    latch {
      lassign $line - latch master kind source
      dict set latches $latch [list $master $source]
      dict set next $source $latch
    }
    out {
      lassign $line - port kind source
      dict set outputs $port $source
    }
    tie {
      lappend ties [lrange $line 1 end]
    }
  }
}
close $file

# lockup latches, clocked as the flop before each
dict for {latch entry} $latches {
  lassign $entry master source
  set inst [odb::dbInst_create $block [$db findMaster $master] $latch]
  [$inst findITerm CLK] connect [[[find $source] findITerm CLK] getNet]
  [$inst findITerm D] connect [source_net flop $source]
  [$inst findITerm Q] connect [odb::dbNet_create $block ${latch}_q]
}

# new flops close the last chain
# They join chain 7 ahead of its scan output, so that the link from the scan input keeps the padding that the frozen
# flow gave it for hold in mode shift.
set added {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $links [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set added [lsort -dictionary $added]
set last_output "scan_out\[7\]"
if {[llength $added]} {
  set previous [dict get $outputs $last_output]
  foreach name $added {
    dict set links $name [list flop $previous]
    dict set next $previous $name
    set previous $name
  }
  dict set outputs $last_output $previous
}
puts "eco: [llength $added] new flops close chain 7"

dict for {flop link} $links {
  link_to [source_net {*}$link] [find $flop] SI
}

# scan outputs, which read tie cells in the synthesized netlist
dict for {name source} $outputs {
  set port [$block findBTerm $name]
  set tie_net [$port getNet]
  $port disconnect
  $port connect [source_net flop $source]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[llength [$tie_net getITerms]] == 1 && [string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $tie_net
  }
}

# frozen tie cells
# Synthesis drives each constant from one shared tie cell. Where a register or macro pin had a tie cell of its own in
# the frozen layout, it gets that cell again, so that the update keeps it instead of replacing it by a new one.
proc constant_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} { return [string range $master 0 4] }
    if {![string match BUF* $master]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set kept_ties 0
foreach tie $ties {
  lassign $tie name master net_name load_name load_pin
  set load [$block findInst $load_name]
  if {$load eq "NULL" || [$block findInst $name] ne "NULL"} continue
  set iterm [$load findITerm $load_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[constant_source [$iterm getNet]] ne [string range $master 0 4]} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
  $iterm disconnect
  $iterm connect $net
  incr kept_ties
}

# tie cells and buffers of the synthesized netlist that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getBTerms]] || [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "eco: $kept_ties tied pins take their frozen tie cells"

# the changed design's chains, for the shift simulation
set report [open $::env(CHAINS_REPORT) w]
for {set chain 0} {$chain < 8} {incr chain} {
  set member [dict get $heads "scan_in\[$chain\]"]
  set first $member
  set count 0
  set last $member
  while {1} {
    if {![string match scan_lockup* $member]} {
      incr count
      set last $member
    }
    if {$member eq [dict get $outputs "scan_out\[$chain\]"]} break
    set member [dict get $next $member]
  }
  set parity [expr {$count % 2 ? "inverted" : "true"}]
  puts $report "chain $chain flops $count output $parity first $first last $last"
}
close $report

write_verilog $::env(TARGET_OUT)
