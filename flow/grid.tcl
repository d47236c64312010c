source [file join [file dirname [info script]] settings.tcl]

open_stage $stage_dir/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 are as wide and as close as their rules allow, because the current of each bump spreads from its 16 um
# pad through the mesh, and that spreading is most of the drop. With M8 that dense, an M7 strap carries current for
# 3 um at most.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules, so the cut pitches are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The macros bring their supplies out as M4 bars across their width. M5 straps cross them and join the M6 straps
# of the core grid above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo "$macro_halo_x $grid_halo_y"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Each delay FIFO macro draws about 10 mA from a column 8.36 um wide, nine times the density of a 64x256 macro,
# so its grid carries the current up through M5, M6 and M7 straps of its own, close enough that no strap carries
# it more than about 1.4 um.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo "$macro_halo_x $grid_halo_y"
add_pdn_stripe -grid fifo -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid fifo -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid fifo -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.3
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

run_hook grid

close_stage 3_grid
