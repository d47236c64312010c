set platform $::env(FLOW_HOME)/platforms/asap7
set design_root [file normalize [file join [file dirname [info script]] ..]]
set stage_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$design_root/build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$stage_dir/synth/tucuman_hme.v"}]
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}
set corner_libs [dict create slow SS fast FF]

# cells
# Tiny xp cells crowd the pins, and flops without a scan twin could not be swapped.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# floorplan
set utilization 0.52
set aspect 1.6
# outline frozen with the RTL at 53ddf95, from its first synthesis at 52% (doc/plan.rst, RTL freeze)
set core_width 328.320
set core_height 205.200
# The core keeps its frozen size, and the die reaches 1.6 to 1 through wider east and west margins.
set die_margin_x 3.456
set die_margin_y 2.16
# x steps of 0.432 um and y steps of 2.16 um fall on both the site grid and the M4 and M5 tracks
set x_step 0.432
set y_step 2.16
set ingress_channel 17.28
set pair_channel 19.008
set clock_channel 16.416
set policy_channel 16.416
set egress_channel 17.28
# Stacked macros stand one y step apart, so that a wire to the lowest pin of the upper macro keeps the wide-metal
# spacing to the blockage of the macro below. The delay FIFO macros are 28 um tall, and a pitch of 30.24 um keeps
# each one on the row and M4 track grid with a gap of 2.24 um.
set stack_gap 2.16
set fifo_pitch 30.24
set macro_halo_x 1.08
set macro_halo_y 1.08
# The macro grids end at the macros' top and bottom edges, short of where the rows end, so that the last rail under
# a macro still meets a strap, and an M6 strap over two stacked macros gets its vias on both.
set grid_halo_y 0.0

# pins
set stream_pin_layer M6
set edge_pin_layer M5
set stream_pin_tracks 4

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# grid
set rail_width 0.018
set rail_pitch 0.54

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

proc load_libraries {} {
  global lef_files corner_libs platform macro_masters
  foreach lef $lef_files {
    read_lef $lef
  }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner tag} $corner_libs {
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    # the SRAM views exist at the typical corner only, so both corners read them
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# A level with a core period of its own names its period file in FLOW_PERIOD_SDC, which is read ahead of each mode's
# constraints.
proc read_mode_constraints {mode} {
  global design_root
  if {[info exists ::env(FLOW_PERIOD_SDC)]} {
    read_sdc $::env(FLOW_PERIOD_SDC)
  }
  read_sdc $design_root/constraints/$mode.sdc
}

# A name in the constraints that matches nothing is an error here, not a warning.
proc load_constraints {} {
  global platform design_root dont_use_cells
  set_dont_use $dont_use_cells
  with_output_to_variable messages { read_mode_constraints func }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing).*$} $messages unmatched]} {
    error "constraints: a constraint matches nothing: $unmatched"
  }
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops any analysis of the grid, so they take the values of the
  # extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Every endpoint must be timed and every register clocked.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    error "constraints: check_setup is not clean"
  }
}

# The delay cells give hold repair most delay for their area. Setup repair and synthesis never see them.
proc allow_delay_cells {} {
  unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_stage {db} {
  global thread_count
  set_thread_count $thread_count
  load_libraries
  read_db $db
  load_constraints
  set_layers
}

proc close_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

# a level's own settings, after the common ones
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
  source $::env(FLOW_LEVEL_SETTINGS)
}
