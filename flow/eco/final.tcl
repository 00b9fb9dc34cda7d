# ECO repair, fill, netlist, DEF and parasitics

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl

open_stage eco_route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
flow_hook eco_final_start

# Read the start cells' places from the route stage
set start_places [dict create]
set source [open $build/eco_start_cells.txt]
while {[gets $source line] >= 0} {
  dict set start_places [lindex $line 0] [lrange $line 1 end]
}
close $source

# Read the cells that the patch removes
set source [open $build/eco_removed_cells.txt]
set patch_removed [split [string trim [read $source]] \n]
close $source

# Lock the start cells in place, so that repair works on the new cells and its own buffers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Extract, then read the constraints, so that port budgets count from the extracted tree
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage eco_routed

# Repair timing only: the start's slews and loads were repaired and signed off, and the new cones
# were repaired at placement. Each slew repair round reroutes round its buffers, which on the top
# with spares took the rerouted nets past the ECO's goal.
set ::final_repair_skip {design}
flow_hook final_repair

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill the rows that the removed cells left, and join the new cells to the supplies
filler_placement $fill_cells
global_connect

# New fill takes names of the old, so rename each one that stands elsewhere than its namesake did
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $fill_cells || ![dict exists $start_places $name]} { continue }
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    $inst rename $::env(ECO_PREFIX)fill$renamed
    incr renamed
  }
}
puts "flow: $renamed new fill cells renamed"
check_placement -verbose

# Every start cell must stand where it stood, in its own size
set moved 0
set removed 0
set lost 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    if {$name ni $patch_removed && [lindex $place end] ni $fill_cells} {
      puts "flow: lost $name"
      incr lost
    }
    continue
  }
  if {$place ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "flow: moved or changed $name"
    incr moved
  }
}
puts "flow: $removed start cells removed, $lost of them outside the patch, $moved moved or changed"
if {$moved > 0 || $lost > 0} { flow_fail "$moved start cells moved or changed, $lost removed outside the patch" }
check_spares $block [file join [file dirname $::env(ECO_START)] spares.tsv] eco_final

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract the filled layout and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
report_stage final
report_clock_skew -setup > $reports/final.skew.rpt
report_clock_skew -hold >> $reports/final.skew.rpt
report_clock_latency -include_internal_latency >> $reports/final.skew.rpt
report_clock_figures clk $reports/final.clock.rpt
flow_hook eco_final_end
puts "flow: done final"
