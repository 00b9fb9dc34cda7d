# Top fill, netlist, DEF and parasitics

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl

open_stage route {SS FF}
flow_hook final_start

# Extract, then read the constraints, so that port budgets count from the extracted tree
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage routed

# Repair to 110 ps of setup in hand. The top's worst path, from the second alias table to the frame
# FIFO or the drop flag, lands between about 37 and 100 ps with the partition's views of one build or
# the next, and a repair aimed at 30 ps stopped there; 110 ps costs about a hundred resized cells.
set ::final_setup_margin [flow_switch FINAL_SETUP_MARGIN 110 {}]
# Repair hold to 10 ps, as in the partition, against the few ps that flat timing and sign-off's own
# extraction take from the flow's figure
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
