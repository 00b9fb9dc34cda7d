# Timing report of a saved metal stage

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl

set stage $::env(METAL_STAGE)
set name metal_[regsub {^metal_} $stage {}]_report
open_stage $stage {SS FF}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$name.spef
read_spef -corner SS $reports/$name.spef
read_spef -corner FF $reports/$name.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Worst paths, setup at SS and hold at FF, and limits
set path $reports/$name.paths.rpt
report_worst_slack -max > $path
report_worst_slack -min >> $path
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $path
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path

# Paths into the pins that METAL_ENDPOINTS names, setup at SS and hold at FF
foreach pin [expr {[info exists ::env(METAL_ENDPOINTS)] ? $::env(METAL_ENDPOINTS) : {}}] {
  report_checks -path_delay max -scenes SS -to [get_pins $pin] -fields {cap slew input_pins} -digits 1 >> $path
  report_checks -path_delay min -scenes FF -to [get_pins $pin] -fields {cap slew input_pins} -digits 1 >> $path
  puts "flow: $pin setup slack [format %.1f [get_property [get_pins $pin] slack_max]] ps, hold slack\
    [format %.1f [get_property [get_pins $pin] slack_min]] ps"
}
puts "flow: wrote $path"
puts "flow: done report"
