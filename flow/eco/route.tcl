# ECO edits, placement and routing on the released top

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl

read_physical
read_corners {SS FF}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
flow_hook eco_start

# Check the start's spares against the released top's record
set spare_record [file join [file dirname $::env(ECO_START)] spares.tsv]
check_spares $block $spare_record eco_start

# Record where every start cell stands, to prove later that none has moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Write the start cells' places for the final stage
set out [open $build/eco_start_cells.txt w]
dict for {name place} $start_places { puts $out [list $name {*}$place] }
close $out

# Keep the global routes of the untouched nets, and take out the fill for placement
# The fill goes back afterwards wherever no new cell stands, so that it stays as released.
global_route -start_incremental
set fill_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fill_places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Edits of the patch, each net that they touch is routed again
set touched_nets [dict create]
set new_insts {}
set patch_removed {}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc eco_disconnect {inst_name pin} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  lappend ::patch_removed $inst_name
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc eco_remove_net {net_name} {
  set net [$::block findNet $net_name]
  dict unset ::touched_nets $net_name
  odb::dbNet_destroy $net
}

proc eco_net {net_name} {
  odb::dbNet_create $::block $net_name
  dict set ::touched_nets $net_name 1
}

proc eco_add {inst_name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { flow_fail "no master $master_name" }
  lappend ::new_insts [odb::dbInst_create $::block $master $inst_name]
}

proc eco_connect {inst_name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { flow_fail "no net $net_name" }
  [[$::block findInst $inst_name] findITerm $pin] connect $net
  touch $net
}

source $::env(ECO_EDITS)
global_connect

# Write the cells that the patch removes for the final stage
set out [open $build/eco_removed_cells.txt w]
foreach name $patch_removed { puts $out $name }
close $out
puts "flow: [llength $new_insts] cells added, [dict size $touched_nets] nets touched"

# Seed each new cell at the mean of the cells that it connects to, new cells from the pass before
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} { continue }
      lassign [dict get $placed [$other_inst getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set left 0
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} { continue }
    set centre [neighbour_centre $inst $placed]
    if {$centre eq {}} { incr left ; continue }
    dict set placed [$inst getName] $centre
  }
  if {$left == 0} { break }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} { flow_fail "no place for [$inst getName]" }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, with every start cell locked where it stands
# Each new cell keeps two sites free on either side. Packed into the gaps round the counters, the
# new cones overflowed the global route there, and the nets rerouted round the overflow took a
# clock trunk of the clock-gated top 5 um further, which put 154 flops 18 ps later and broke hold
# on scan paths into them.
set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Repair the new cones on the placement estimate, with every start cell kept as it is
# The patched netlist comes from synthesis on ideal wires, so its new cones meet the clock only
# once they are sized and buffered like the rest of the top was at placement.
# The repair aims 100 ps past the clock. The counters are RVT flops that the ECO may not touch, and
# on the clock-gated top the new cones lost 78 ps from this estimate to the final repair on
# extracted wires when the repair aimed 50 ps past it.
set eco_setup_margin 100
# Mark only the start cells that are not marked yet, so that the spares keep their own marks after it
set start_names {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} { lappend start_names [$inst getName] }
}
set_dont_touch [get_cells $start_names]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
report_stage eco_place
unset_dont_touch [get_cells $start_names]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The new cells, the repair's among them, and every net that they touch
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} { continue }
  lappend added $inst
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    touch [$iterm getNet]
  }
}
puts "flow: [llength $added] cells added with the repair's"

# Put back the fill that no new cell overlaps, the rest of the gaps are filled at the end
set new_boxes [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set refilled 0
foreach fill $fill_places {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} { continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr refilled
}
puts "flow: [llength $fill_places] fill cells, $refilled put back"
global_connect
check_placement -verbose

# Every start cell must stand where it stood, unless the patch removes it
set moved 0
set lost 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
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
if {$moved > 0 || $lost > 0} { flow_fail "$moved start cells moved or changed, $lost removed outside the patch" }

# Route the touched nets again, from scratch, and keep every other wire
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_route.congestion.rpt

detailed_route -output_drc $reports/eco_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
flow_hook eco_route_end

# List the touched nets for the record
set out [open $reports/eco_nets.txt w]
foreach net_name [lsort [dict keys $touched_nets]] { puts $out $net_name }
close $out

check_spares $block $spare_record eco_route
write_db $build/eco_route.odb
puts "flow: done route"
