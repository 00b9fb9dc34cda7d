# Egress partition floorplan

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/egress/settings.tcl
source $::env(FLOW_ROOT)/flow/egress/scan.tcl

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
set site  asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Sum cell and macro area, counting every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $bank_master} { lappend banks $inst }
    if {[$master getName] eq $desc_master} { lappend descriptors $inst }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin [[ord::get_db] findMaster $twin]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $banks] < 1 || [llength $descriptors] != 1} {
  flow_fail "expected the bank macros and one descriptor macro, found [llength $banks] and [llength $descriptors]"
}
puts "flow: cell area [format %.1f $cell_area] um2 with scan flops, macro area [format %.1f $macro_area] um2"

# Size the core for the target utilization at a fixed height, never narrower than the macro row
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set core_height [expr {$core_rows * $row_height}]
set bank_count  [llength $banks]
set pair_count  [expr {$bank_count / 2}]
set unit_count  [expr {$pair_count + $bank_count % 2}]
set macro_row   [expr {$bank_count * $bank_width + $unit_count * $bank_channel + $centre_width}]
set core_width  [expr {($cell_area + $macro_area) / $utilization / $core_height}]
if {$core_width < $macro_row} {
  puts "flow: core width [format %.2f $core_width] um is under the macro row, widened to [format %.2f $macro_row] um"
  set core_width $macro_row
}
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
# The outline is the released one: the top's floorplan, pins and grid are built around it. The
# utilization of the sizing above is reported against it.
puts "flow: the utilization target asks for a core [format %.3f $core_width] um wide; the released outline's is [format %.3f $core_width_released] um"
set core_width $core_width_released
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left  $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top   [expr {$core_margin + $core_height}]
# The outer banks stand flush with the core, since their backs carry no pins, and the width left
# over the macro row widens the centre column, where the queue and the write path crowd
set centre_width [expr {$centre_width + $core_width - $macro_row}]
set side_margin 0.0
puts "flow: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "flow: planned utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%, centre column [format %.2f $centre_width] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap every flop for its scan twin and tie the scan enable to them
swap_scan_flops $block $scan_enable

# Place the banks in facing pairs across the north band, pins towards the channel between them
# Bank i is MY (pins east) when even and R0 (pins west) when odd, so each pair shares one channel.
# The first half of the pairs stands at the west, the rest at the east, with the centre column
# between them for the write path, the queue and the descriptor macro.
set by_name {}
foreach inst $banks { dict set by_name [$inst getName] $inst }
set banks [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]

# Put every macro on two sites in x, and in y on the 2.16 um grid that rows and M4 tracks share
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Move a macro by two sites at a time, alternately east and west and never out of the core, until
# neither end of its M4 supply stripes stops under an M5 strap, where no via would fit
proc clear_of_straps {master x} {
  global dbu core_left core_right m5_pitch m5_width
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low  [expr {min($low, [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
      }
    }
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set step  [expr {$m5_pitch / 2}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set place [expr {$x + $shift * 0.108}]
    if {$place < $core_left - 1e-6 || $place + $width > $core_right + 1e-6} continue
    set clear 1
    # MY mirrors the stripes, so both ends are tried against both orientations
    foreach end [list [expr {$place + $low}] [expr {$place + $high}] [expr {$place + $width - $low}] [expr {$place + $width - $high}]] {
      # Straps are centred on the phase origin, and the M4 landing of a VIA45 reaches 84 nm either
      # side of a strap, so an end nearer than 150 nm leaves an M4 gap under the 40 nm spacing rule.
      set phase [expr {fmod($end - $core_left - $m5_pitch / 4 + 100 * $step, $step)}]
      if {min($phase, $step - $phase) < 0.15} { set clear 0 }
    }
    if {$clear} { return $place }
  }
  flow_fail "no place for [$master getName] clear of the M5 straps"
}

set bank_y [snap [expr {$core_top - $macro_halo - $bank_height}] 2.16]
set west_units [expr {($unit_count + 1) / 2}]
set x [expr {$core_left + $side_margin}]
for {set unit 0} {$unit < $unit_count} {incr unit} {
  if {$unit == $west_units} {
    set centre_left $x
    set x [expr {$x + $centre_width}]
    set centre_right $x
  }
  set first [expr {2 * $unit}]
  set members [lrange $banks $first [expr {$first + 1}]]
  if {[llength $members] == 2} {
    place_macro -macro_name [[lindex $members 0] getName] -location [list [clear_of_straps [[lindex $members 0] getMaster] [snap $x 0.108]] $bank_y] -orientation MY
    set x [expr {$x + $bank_width + $bank_channel}]
    place_macro -macro_name [[lindex $members 1] getName] -location [list [clear_of_straps [[lindex $members 1] getMaster] [snap $x 0.108]] $bank_y] -orientation R0
    set x [expr {$x + $bank_width}]
  } else {
    set x [expr {$x + $bank_channel}]
    place_macro -macro_name [[lindex $members 0] getName] -location [list [clear_of_straps [[lindex $members 0] getMaster] [snap $x 0.108]] $bank_y] -orientation R0
    set x [expr {$x + $bank_width}]
  }
}
if {$unit_count == $west_units} {
  set centre_left $x
  set centre_right [expr {$x + $centre_width}]
}

# Place the descriptor macro at the banks' mid-height, pins west towards the queue, under one M7
# strap of each rail near the middle of the centre column
# Its current density is many times a bank's, so its own grid feeds it straight from these two
# straps. The M7 straps alternate between the rails every half pitch, from a quarter pitch.
set descriptor [lindex $descriptors 0]
set desc_width  [expr {[[$descriptor getMaster] getWidth] / double($dbu)}]
set desc_height [expr {[[$descriptor getMaster] getHeight] / double($dbu)}]
set strap_step  [expr {$m7_pitch / 2}]
set first_strap [expr {$core_left + $m7_pitch / 4}]
set centre_mid  [expr {($centre_left + $centre_right) / 2}]
set strap [expr {$first_strap + round(($centre_mid - $strap_step / 2 - $first_strap) / $strap_step) * $strap_step}]
set desc_low  [expr {$strap + $strap_step + $m7_width / 2 - $desc_width}]
set desc_high [expr {$strap - $m7_width / 2}]
set desc_x [expr {ceil($desc_low / 0.108 - 1e-6) * 0.108}]
if {$desc_x > $desc_high + 1e-6} {
  flow_fail "no two-site step lets the descriptor macro span two M7 straps near x = [format %.3f $strap] um"
}
set desc_y [snap [expr {$bank_y + ($bank_height - $desc_height) / 2}] 2.16]
place_macro -macro_name [$descriptor getName] -location [list $desc_x $desc_y] -orientation R0

foreach inst [concat $banks $descriptor] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "flow: macro [$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# Cut the rows around every macro and place taps and end caps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid and supply pins
source $::env(FLOW_ROOT)/flow/egress/pdn.tcl

# Check that an M7 supply pin of each rail crosses the descriptor macro
set box [$descriptor getBBox]
foreach name {VDD VSS} {
  set over 0
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M7"} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} { incr over }
      }
    }
  }
  if {$over != 1} { flow_fail "$over $name M7 pins cross the descriptor macro, against one planned" }
}

# Pins by edge and order
source $::env(FLOW_ROOT)/flow/egress/pins.tcl

# Check every macro: inside the core, on the grid, in an allowed orientation and clear of the others
set boxes {}
foreach inst [concat $banks $descriptor] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $macro_orients} { flow_fail "macro $name has orientation [$inst getOrient]" }
  if {[$box xMin] < $core_left * $dbu || [$box xMax] > $core_right * $dbu || [$box yMin] < $core_margin * $dbu || [$box yMax] > $core_top * $dbu} {
    flow_fail "macro $name lies outside the core"
  }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} { flow_fail "macro $name is off the manufacturing grid" }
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
if {$unconnected} { flow_fail "$unconnected supply pins are not connected" }
flow_hook floorplan_end

write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "flow: done floorplan"
