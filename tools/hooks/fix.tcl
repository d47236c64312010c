# repair on extracted parasitics, with incremental routing, and rounds that make things worse taken back
repair_routed_timing -setup_margin $::fix_setup_margin -hold_margin $::fix_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
