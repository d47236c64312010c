source [file join [file dirname [info script]] settings.tcl]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(VIEW_DB)

# Signals fill M1 to M7 and the grid fills M8 and M9, so every layer is blocked whole and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $view_dir/tucuman_hme.lef
