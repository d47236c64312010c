# scripts/hold_endpoints.tcl, on a saved layout with ENDPOINTS_DB (a .odb), ENDPOINTS_SPEF and ENDPOINTS_OUT:
# writes the worst hold slack in ps of each endpoint under 15 ps at the fast corner in mode func, one
# "endpoint slack" line each, so that two extractions of one layout can be compared endpoint by endpoint
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {ENDPOINTS_DB ENDPOINTS_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "hold_endpoints: FAIL, $name is not set or names no file"
    exit 1
  }
}
set_thread_count 2
load_libraries
read_db $::env(ENDPOINTS_DB)
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(ENDPOINTS_SPEF)
set paths [find_timing_paths -path_delay min -corner [sta::find_corner fast] -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 15]
if {[llength $paths] == 0} {
  puts "hold_endpoints: FAIL, no endpoint under 15 ps"
  exit 1
}
set out [open $::env(ENDPOINTS_OUT) w]
foreach path $paths {
  puts $out [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "hold_endpoints: [llength $paths] endpoints under 15 ps written to $::env(ENDPOINTS_OUT)"
