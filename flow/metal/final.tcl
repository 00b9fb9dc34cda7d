# Netlist, DEF, parasitics and timing of the metal-only change

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl

open_stage metal_route {SS FF}
set block [ord::get_db_block]

# Read a list of names, one a line
proc read_list {path} {
  set source [open $path]
  set names {}
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend names $line }
  }
  close $source
  return $names
}

# Run one of the project's scripts, failing the stage with its output
proc run_script {what args} {
  if {[catch {exec python3 {*}$args 2>@1} result]} {
    puts $result
    flow_fail $what
  }
  puts $result
}

# Check the spares again, the used ones in place
set used [read_list $build/used_spares.txt]
check_spares $block $::env(SPARE_RECORD) metal_final $used

# Write the layout before extraction, which drops the router's patches
# Nothing is repaired, placed or filled here: a change in metal alone can add or size no cell.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# The written DEF must equal the routed one, and the start above M4
set digest $::env(FLOW_ROOT)/scripts/def_digest.py
run_script "the route's DEF could not be digested" $digest --lef $::env(TECH_LEF) $build/metal_route.def \
  --out $reports/metal_route.digest
run_script "the final DEF differs from the route's" $digest --lef $::env(TECH_LEF) $build/final.def \
  --check $reports/metal_route.digest
run_script "the final DEF differs from the start beyond the changed nets" $digest --lef $::env(TECH_LEF) \
  $build/final.def --check $::env(METAL_DIGEST) --allow connections --allow {layer M[1-4]} --allow {via V[1-3]}

# Check the whole layout against the rules, by the router's hook
set drc_report $reports/final.drc.rpt
file delete -force $drc_report
set ::metal_drc_report $drc_report
flow_hook metal_rule_check
if {![file exists $drc_report]} { flow_fail "no violation report $drc_report" }
set source [open $drc_report]
set text [read $source]
close $source
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} { flow_fail "unparsed violation report $drc_report" }
puts "flow: metal_final $violations rule violations in the whole layout"
if {$violations} { flow_fail "$violations rule violations, see $drc_report" }

# Extract, and give the timer the parasitics for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner SS $build/final.spef
read_spef -corner FF $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage final

# Worst paths, setup at SS and hold at FF
set path $reports/metal_final.paths.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 > $path
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $path
puts "flow: metal_final worst setup slack at SS [format %.1f [worst_slack -max -scene SS]] ps, worst hold slack at FF [format %.1f [worst_slack -min -scene FF]] ps"

# Endpoints of the change: every register input on a changed net, and those that the edit list names
# A line '# endpoint INSTANCE/PIN' in the edit list adds an endpoint. The tie nets' loads are left
# out, since a pin held low ends no path.
set endpoints {}
foreach name [read_list $build/changed_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow_fail "changed net $name is not in the layout" }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [get_cells [[$iterm getInst] getName]]
    if {[get_property $cell is_sequential]} {
      lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set source [open $::env(METAL_EDITS)]
foreach line [split [read $source] \n] {
  if {[regexp {^#\s*endpoint\s+(\S+)} $line -> pin]} { lappend endpoints $pin }
}
close $source
set endpoints [lsort -unique $endpoints]

set path $reports/metal_final.endpoints.rpt
set out [open $path w]
close $out
foreach name $endpoints {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} { flow_fail "no endpoint $name" }
  report_checks -to $pins -path_delay max -scenes SS -fields {fanout cap slew input_pins} -digits 1 >> $path
  report_checks -to $pins -path_delay min -scenes FF -fields {fanout cap slew input_pins} -digits 1 >> $path
  with_output_to_variable setup { report_checks -to $pins -path_delay max -scenes SS -format end }
  with_output_to_variable hold { report_checks -to $pins -path_delay min -scenes FF -format end }
  set slacks {}
  foreach text [list $setup $hold] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
      lappend slacks [format %.1f $slack]
    } else {
      lappend slacks "none"
    }
  }
  puts "flow: endpoint [string map {\\ {}} $name] slack setup at SS [lindex $slacks 0] ps, hold at FF [lindex $slacks 1] ps"
}
puts "flow: [llength $endpoints] endpoints of the change in $path"

# Clock figures, as the ECO reports them
report_clock_skew -setup > $reports/final.skew.rpt
report_clock_skew -hold >> $reports/final.skew.rpt
report_clock_latency -include_internal_latency >> $reports/final.skew.rpt
report_clock_figures clk $reports/final.clock.rpt
flow_hook final_end
puts "flow: done final"
