source [file join [file dirname [info script]] settings.tcl]

set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set_thread_count $thread_count

load_libraries
read_db $::env(VIEW_DB)
dict for {corner tag} $corner_libs {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# The mode's constraints are written out whole, so that a user needs neither the project's files nor the procedures
# that place the budgets. Both corners are loaded, so each budget counts from the register nearest the mean clock
# arrival at both corners.
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_sdc $view_dir/tucuman_hme_$mode.sdc
