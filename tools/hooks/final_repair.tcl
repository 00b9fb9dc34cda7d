# Repair on extracted wires, routing each round again, hold only where it misses the margin
# A stage may set ::final_hold_margin (ps); the levels keep 5 ps
if {![info exists ::final_hold_margin]} {
  set ::final_hold_margin 5
}
repair_routed_timing -hold_margin $::final_hold_margin -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
