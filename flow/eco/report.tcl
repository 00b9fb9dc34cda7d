# ECO timing report of a saved stage

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl

set stage $::env(ECO_STAGE)
open_stage $stage {SS FF}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Worst paths and limits
set path $reports/eco_$stage.paths.rpt
report_worst_slack -max > $path
report_worst_slack -min >> $path
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $path
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
puts "flow: wrote $path"
puts "flow: done report"
