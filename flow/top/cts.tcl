# Top clock tree

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl

open_stage place {SS FF}
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
flow_hook cts_start

# Estimate clock wires on M5, where the trunks are routed, rather than by the kit's mean
set_wire_rc -clock -layer M5

# Build the trees from LVT buffers
# The tree counts each partition's own insertion from its view behind the partition's clock pin, so
# the top's flops and memories come out balanced to the partitions' flops, not to their pins.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Delay each partition clock pin that the tree reaches early
# The builder balances each pin against the partition's insertion, which the view gives as a range,
# and leaves the pins up to 16 ps apart. A buffer before an early pin, the size whose delay comes
# nearest its lag, brings the four within the plan's 10 ps.
estimate_parasitics -placement
even_partition_pins $block $partition_master $partition_pin_buffers $partition_pin_spread

# Read the constraints again behind the tree, so that port budgets count from the mean register latency
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
flow_hook cts_end

# Report the clock arrival at each partition's clock pin, at both corners
set out [open $reports/cts.partitions.rpt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach corner {SS FF} {
    with_output_to_variable arrival { report_arrival -scene $corner [get_pins [$inst getName]/clk] }
    puts $out "[$inst getName]/clk $corner: [string trim $arrival]"
  }
}
close $out
report_clock_skew -setup > $reports/cts.skew.rpt
report_clock_skew -hold >> $reports/cts.skew.rpt
report_clock_latency -include_internal_latency >> $reports/cts.skew.rpt
report_clock_figures clk $reports/cts.clock.rpt
report_stage cts
check_spares [ord::get_db_block] $build/spares.tsv cts
write_db $build/cts.odb
puts "flow: done cts"
