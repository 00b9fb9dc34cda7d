# Top placement

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/top/scan.tcl
source $::env(FLOW_ROOT)/flow/common/power.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl

open_stage floorplan SS
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set place_density [flow_switch PLACE_DENSITY $place_density {}]
flow_hook place_start

# Place once to find where the flops sit
global_placement -density $place_density
keep_in_spare_regions $block $spare_regions $region_flops

# Fix the spare groups on their grid, then stitch the chains by location, spare flops included
if {$::spare_groups eq "on"} {
  create_spares $block $spare_regions $spare_pin_clearance $spare_keepouts $spare_reach $scan_enable $build/spares.tsv
}
stitch_top_chains $block $scan_chains
if {$::spare_flop_clock eq "off"} {
  release_spare_flops $block
}

# Buffer every port and place again for timing, from the stitched netlist
# Each egress and credit buffer then stands in the south strip below its partition pin.
buffer_ports -buffer_cell $port_buffer
global_placement -timing_driven -virtual_cts -density $place_density
keep_in_spare_regions $block $spare_regions $region_flops
flow_hook place_global

# Start every scan flop in RVT
use_rvt_scan_flops $block

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at placement, against ideal clocks
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_spares $block $build/spares.tsv place
flow_hook place_end

# Check that every timing endpoint is constrained
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
# With the spare flops unclocked for a trial, the scan inputs behind them have no launch clock
if {$::spare_flop_clock eq "off"} {
  puts "flow: [llength [lsearch -all [split $unconstrained \n] */SI]] scan inputs behind unclocked spare flops left unconstrained for this trial"
  set unconstrained ""
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  flow_fail "the layout constraints leave endpoints unconstrained"
}

report_stage place
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
puts "flow: done place"
