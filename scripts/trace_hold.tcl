# Egress hold trace at global route

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set ports $::env(TRACE_PORTS)
set out [open $::env(TRACE_OUT) w]

# Open the clock-tree stage and route it globally, as the route stage does
open_stage cts {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write the traced paths, the hold slack of every egress and credit port, and the hold cells
proc trace {out step} {
  foreach port $::ports {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    with_output_to_variable path {
      report_checks -path_delay min $side [get_ports $port] -scene FF -format full_clock_expanded -digits 1
    }
    puts $out "== $step: $port at FF\n$path"
  }
  foreach scene {SS FF} {
    set bins {}
    set worst ""
    foreach port [get_ports {eg_* cr_return*}] {
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths -path_delay min $side $port -scene $scene]
      if {![llength $paths]} { flow_fail "no hold path to [get_name $port] at $scene" }
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      dict incr bins [expr {int(floor($slack / 10.0)) * 10}]
    }
    puts $out "== $step: egress and credit ports at $scene, worst hold slack [format %.1f $worst] ps"
    foreach {bin count} [lsort -stride 2 -integer -index 0 $bins] {
      puts $out [format "   %4d to %4d ps  %5d ports" $bin [expr {$bin + 10}] $count]
    }
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr cells }
  }
  puts $out "== $step: $cells hold cells, worst hold slack [format %.1f [worst_slack -min]] ps, worst setup slack [format %.1f [worst_slack -max]] ps"
  puts "flow: $step: $cells hold cells"
}

# Trace before and after each repair of the route stage
trace $out "before setup repair"
repair_timing -setup
trace $out "after setup repair"
repair_hold $hold_margin
trace $out "after hold repair"
close $out
puts "flow: done trace"
