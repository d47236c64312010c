source [file join [file dirname [info script]] settings.tcl]

# scan chains of the frozen layout
# Each chain input of a scan flop or lockup latch, and each scan output, is traced back through the buffers that
# repair put on it to the flop, latch or port that feeds it. The list lets the changed netlist carry the same chains.
load_libraries
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set source {}
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set source [list port [$port getName]]
      }
    }
    set driver [driver_of $net]
    if {$source eq "" && $driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set source [list flop [$inst getName]]
      } elseif {[string match DLL* $master]} {
        set source [list latch [$inst getName]]
      } elseif {[string match INV* $master]} {
        incr inversions
      } elseif {![string match BUF* $master] && ![string match HB* $master]} {
        error "eco: the chain passes [$inst getName] ($master)"
      }
    }
    if {$source ne ""} {
      if {$inversions % 2} { error "eco: an odd number of inverters stands before $source" }
      return $source
    }
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: a chain net has no source"
}

set out [open $::env(CHAINS_OUT) w]
set links 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    puts $out [list si [$inst getName] {*}[chain_source [[$inst findITerm SI] getNet]]]
    incr links
  } elseif {[string match DLL* $master]} {
    set clock_source [chain_source [[$inst findITerm D] getNet]]
    puts $out [list latch [$inst getName] $master {*}$clock_source]
  }
}
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    puts $out [list out [$port getName] {*}[chain_source [$port getNet]]]
  }
}

# tie cells of the frozen layout
# Repair gave each constant pin a tie cell of its own. They are listed with their pins, so that the changed netlist
# can take the same cells and the layout update keeps them.
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        puts $out [list tie [$inst getName] $master [$net getName] [[$load getInst] getName] [[$load getMTerm] getName]]
        incr ties
      }
    }
  }
}
close $out
puts "eco: $links chain links and $ties tied pins of the frozen layout written"
