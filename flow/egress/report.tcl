# Egress partition placement report

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/egress/settings.tcl

open_stage place SS
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally for the congestion figures, then time on the routed estimate
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/place.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)

# Worst paths with their logic, for the RTL
set path $reports/place.paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1 > $path
puts "flow: worst paths in $path"
report_stage place_groute
flow_hook report_end
puts "flow: done report"
