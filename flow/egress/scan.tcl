# Scan swap and chain stitching

# Name of the scan twin of a flop, or an empty string
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# Net of a port, made if the netlist left the port unconnected
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { flow_fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin, with the scan enable on SE
# SDFH has only QN, like the DFFHQN that synthesis maps to, so the function keeps its polarity.
proc swap_scan_flops {block enable} {
  set db [ord::get_db]
  set enable_net [port_net $block $enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    # Rebuild the flop under its own name, since odb swaps only between masters with equal pins
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} { incr left }
  }
  if {$left} { flow_fail "$left flops have no scan twin" }
  puts "flow: swapped $swapped flops to scan flops"
}

# Remove a net that nothing reads, with the cells that only fed it
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
  }
}

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the scan flops into chains by location
# Chain i takes the i-th band of flops from the south, runs from scan_in[i] on the west edge to
# scan_out[i] on the east edge, and snakes up and down through columns about as wide as the band
# is tall. The chains invert at every SDFH, which shift patterns allow for.
proc stitch_scan_chains {block chains description} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [inst_centre $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $chains} { flow_fail "$total scan flops for $chains chains" }
  set listing [open $description w]
  puts $listing "# chain\tposition\tflop, from scan_in to scan_out; every flop inverts"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $flops $first $last]

    # Order the band in columns, west to east, alternating south-north and north-south
    set ys [lmap flop $band { lindex $flop 2 }]
    set xs [lmap flop $band { lindex $flop 1 }]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set west [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set column [expr {($x - $west) / $height}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $inst]
    }
    set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach inst $ordered {
      puts $listing "$chain\t$position\t[$inst getName]"
      incr position
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $output connect $previous
      }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} { flow_fail "no port scan_out\[$chain\]" }
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} { remove_unread $tied }
    puts "flow: scan chain $chain has [llength $ordered] flops"
  }
  close $listing
}
