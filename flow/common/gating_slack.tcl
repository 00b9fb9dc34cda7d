# Clock gate enable slack of a final stage

source $::env(FLOW_ROOT)/flow/common/setup.tcl
open_stage final {SS FF}
read_spef -corner SS $::build/final.spef
read_spef -corner FF $::build/final.spef
read_sdc $::env(FUNC_SDC)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Take the worst setup and hold slack at every gate's enable, over both corners
set setup 1e9
set hold 1e9
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/ENA"]]
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
  incr gates
}
if {$gates == 0} { flow_fail "no clock gate in the final stage" }
puts "flow: $gates clock gates, worst enable setup [format %.1f $setup] ps, worst enable hold [format %.1f $hold] ps (SS and FF, func)"
if {$setup < 0 || $hold < 0} { flow_fail "a clock gate's enable misses its setup or hold" }
