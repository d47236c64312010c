# gatesyn tools/synth.tcl OUT_DIR SDC RTL...
lassign $argv out_dir sdc
set rtl [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# slow corner, LVT first so that it sets the flops and clock buffers
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
# macros last, since the first library sets the units
read_liberty [lmap macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} { file join $lib_dir $macro.lib }]

# The flow swaps every flop for its scan twin, so flops without one (DFFHQx4, DFFLQx4, the set-reset flop) are
# barred, as are the tiny xp cells that crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

read_rtl -top tucuman_hme {*}$rtl

# registers stay as written, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# enable registers outside the RTL's own gates get inferred gates of the same cell, with a test enable
set_clock_gating -cells ICGx1_ASAP7_75t_L -not_behind_gates

# A level with a core period of its own passes its period file ahead of the constraints, separated by a comma. The
# constraints see only this script's variables, not those of an earlier read_sdc, so the period file is sourced.
set sdc_files [split $sdc ,]
foreach file [lrange $sdc_files 0 end-1] {
  source $file
}
read_sdc -read_dir /opt/signoff [lindex $sdc_files end]

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/synth.rpt
report_cell_usage >> $out_dir/synth.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/tucuman_hme.v
