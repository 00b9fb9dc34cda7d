# Top floorplan

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/top/scan.tcl

# Read the netlist and the layout constraints
read_physical
read_corners SS
read_verilog $build/synth.v
link_design $design
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_PNR)
flow_hook floorplan_start

# Size the RTL's clock gates like leaf buffers
source $::env(FLOW_ROOT)/flow/common/clock_gates.tcl
size_clock_gates [ord::get_db_block] $clock_gate_cell

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# Size the die around four partitions in a row, from the partition's own view
# The width is a whole number of sites and of M5 tracks, the height a whole number of rows.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set die_width  [expr {2 * $edge_margin + 4 * $partition_width + 3 * $channel}]
set die_width  [expr {ceil($die_width / 0.432 - 1e-6) * 0.432}]
set die_height [expr {$south_strip + $partition_height + $north_strip}]
set die_height [expr {ceil($die_height / 0.27 - 1e-6) * 0.27}]
puts "flow: partition [format %.3f $partition_width] x [format %.3f $partition_height] um"
puts "flow: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap the flops for scan flops, keeping the synchronizers off the chains
swap_top_flops $block $scan_enable

# Partitions and memories
source $::env(FLOW_ROOT)/flow/top/macros.tcl

# Cut the rows around the macros and place taps, with a tap as the end cap of every piece
# Pieces narrower than a channel are dropped, which empties the channels and side edges beside the
# partitions and keeps the gaps in front of the memory pins.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel

# Pins, then the power grid and the bump map
source $::env(FLOW_ROOT)/flow/top/pins.tcl
source $::env(FLOW_ROOT)/flow/top/grid.tcl
source $::env(FLOW_ROOT)/scripts/bumps.tcl

# Check every macro: inside the core, on the grid, in an allowed orientation and clear of the others
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $macro_orients} {
    flow_fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    flow_fail "macro $name lies outside the core"
  }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
    flow_fail "macro $name is off the manufacturing grid"
  }
  foreach {other corners} $boxes {
    lassign $corners x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      flow_fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "flow: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  flow_fail "$unconnected supply pins are not connected"
}
flow_hook floorplan_end

write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "flow: done floorplan"
