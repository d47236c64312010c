# slew and capacitance repair on extracted parasitics, with incremental routing; setup is repaired only if it fails
repair_routed_timing -skip_hold -setup_margin 0 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
