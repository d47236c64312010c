source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/3_grid.odb

# ingress channel
# The ingress and FIFO write registers sit between the two delay FIFO columns, on the densest supply current of the
# block. A cap on the cell density there sends the registers that need not face the FIFO pins south, toward the
# window bus and the south band.
set fifo_west {}
set fifo_east {}
set fifo_bottom {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend fifo_west [ord::dbu_to_microns [$box xMax]]
  } else {
    lappend fifo_east [ord::dbu_to_microns [$box xMin]]
  }
  lappend fifo_bottom [ord::dbu_to_microns [$box yMin]]
}
set core [[ord::get_db_block] getCoreArea]
set channel_density 30
set channel_blockage [create_blockage -max_density $channel_density -region [list \
  [expr {[tcl::mathfunc::max {*}$fifo_west] + $macro_halo_x}] [tcl::mathfunc::min {*}$fifo_bottom] \
  [expr {[tcl::mathfunc::min {*}$fifo_east] - $macro_halo_x}] [ord::dbu_to_microns [$core yMax]]]]

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# The cap serves global placement only. Placement checks take the taps under any blockage as faults.
odb::dbBlockage_destroy $channel_blockage

run_hook place

estimate_parasitics -placement
report_design_area
close_stage 4_place
