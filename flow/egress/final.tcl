# Egress partition fill, netlist, DEF and parasitics

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl
source $::env(FLOW_ROOT)/flow/egress/settings.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl

open_stage route {SS FF}
flow_hook final_start

# Extract, then read the constraints, so that port budgets count from the extracted tree
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage routed

# Repair to 90 ps of setup in hand. Without a margin the worst path lands anywhere from about 20 to
# 75 ps from one placement and tree to the next, and 90 ps costs about a hundred resized cells.
set ::final_setup_margin [flow_switch FINAL_SETUP_MARGIN 90 {}]
# Repair hold to 10 ps. At the repair's default of 5 ps the faster grade's first partitions ended at
# +1.6 to +7.8 ps after fill and the last extraction, and sign-off read +3.3 ps on its own extraction
# (scan_in[3] into the first flop of its chain); flat timing puts a partition's ends a few ps nearer.
set ::final_hold_margin [flow_switch FINAL_HOLD_MARGIN 10 {}]
flow_hook final_repair

# Fill the rows and join the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_spares [ord::get_db_block] $build/spares.tsv final

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract the filled layout and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
report_stage final
report_clock_skew -setup > $reports/final.skew.rpt
report_clock_skew -hold >> $reports/final.skew.rpt
report_clock_latency -include_internal_latency >> $reports/final.skew.rpt
report_clock_figures clk $reports/final.clock.rpt
flow_hook final_end
puts "flow: done final"
