# Hand-off netlist, parasitics and constraints read back

set design $::env(READ_DESIGN)
set out $::env(READ_OUT)
file mkdir $out

proc read_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}

# Link the netlist on the slow corner's Liberty, with the LEF of the cells that have none
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(READ_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(READ_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $design
puts "flow: $design linked with [llength [get_cells *]] instances and [llength [get_ports *]] ports"

# Annotate every net that has a driver and a load
read_spef $::env(READ_SPEF)
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set report [open $out/annotation.rpt]
set annotation [split [read $report] \n]
close $report
if {![regexp {Found (\d+) unannotated} [lsearch -inline $annotation {Found * unannotated*}] -> unannotated]
    || ![regexp {Found (\d+) partially} [lsearch -inline $annotation {Found * partially*}] -> partial]} {
  read_fail "cannot read the annotation report $out/annotation.rpt"
}
if {$partial > 0} {
  read_fail "$partial drivers only partly annotated from $::env(READ_SPEF)"
}

# A driver whose net has no load has no wire, so the file rightly lacks it
set unloaded 0
set missing {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $missing] != $unannotated} {
  read_fail "the annotation report lists [expr {$unloaded + [llength $missing]}] drivers against its count of $unannotated"
}
if {[llength $missing]} {
  read_fail "[llength $missing] loaded nets without parasitics in $::env(READ_SPEF), such as [lrange $missing 0 4]"
}
puts "flow: every loaded net annotated from [file tail $::env(READ_SPEF)], $unloaded drivers without a load"

# Read the mode's constraints on the routed tree
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

# Time the design once before the check, so that the timer's own warnings stay out of its report
set setup [worst_slack -max]
set hold [worst_slack -min]
check_setup -verbose > $out/check_setup.rpt
set report [open $out/check_setup.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  read_fail "check_setup: [lindex [split $gaps \n] 0]"
}

report_checks -path_delay min_max -format end -group_path_count 5 > $out/checks.rpt
puts "flow: [file tail $::env(READ_SDC)] at SS, worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
puts "flow: done read_netlist"
