# Egress partition constraint check

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Time the placed partition under one committed mode, as sign-off reads it before the tree
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
open_stage place SS
puts "flow: checking $sdc"
read_sdc $sdc

# Fail on any endpoint without a clock or a required time, and on combinational loops
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  flow_fail "mode $mode leaves endpoints unconstrained"
}
report_wns
report_tns
puts "flow: done constraints"
