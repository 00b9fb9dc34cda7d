# Repair on extracted wires, routing each round again
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
