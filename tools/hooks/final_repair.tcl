# Repair on extracted wires, routing each round again, hold only where it misses the margin
repair_routed_timing -hold_margin 5 -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
