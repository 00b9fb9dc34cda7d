# Spare cells

# Trial switches of the margin runs, whose defaults give the flow as released
# SPARE_GROUPS=off builds the level without groups. SPARE_FLOP_CLOCK=off leaves the spare flops'
# clock pins open from the stitching on; split moves them to leaves of their own after the tree.
set ::spare_groups [flow_switch SPARE_GROUPS on {on off}]
set ::spare_flop_clock [flow_switch SPARE_FLOP_CLOCK port {port off split}]

# Cells of one group by row from the south, each as name and master
# Every row starts at the group's west edge. The tie stands in the middle row, beside most inputs.
set spare_rows {
  {flop0 SDFHx1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R}
  {flop1 SDFHx1_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R}
  {nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R buf BUFx4_ASAP7_75t_L hold HB4xp67_ASAP7_75t_R}
}

# Kind of a spare by its master
proc spare_kind {master} {
  foreach {pattern kind} {
    SDFHx1_* flop TIELOx1_* tie INVx2_* inv NAND2x1_* nand2 NOR2x1_* nor2 AND2x2_* and2 OR2x2_* or2
    XOR2x1_* xor2 AO22x1_* ao22 BUFx4_* buf HB4xp67_* hold
  } {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return ""
}

# Grid points of the spread, as centres of equal cells of each region, in um
proc spare_points {regions} {
  set points {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1 columns rows
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
      }
    }
  }
  return $points
}

# Subtract the interval {a b} from a sorted list of intervals
proc spare_subtract {intervals a b} {
  set left {}
  foreach span $intervals {
    lassign $span x0 x1
    if {$b <= $x0 || $a >= $x1} {
      lappend left $span
      continue
    }
    if {$a > $x0} { lappend left [list $x0 $a] }
    if {$b < $x1} { lappend left [list $b $x1] }
  }
  return $left
}

# Intersect two sorted lists of intervals
proc spare_intersect {first second} {
  set both {}
  foreach span $first {
    foreach other $second {
      set a [expr {max([lindex $span 0], [lindex $other 0])}]
      set b [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$a < $b} { lappend both [list $a $b] }
    }
  }
  return $both
}

# Boxes in which no group may stand, in database units
# Each macro's pin edge grows by the clearance, and the level's own keep-outs follow.
proc spare_forbidden {block clearance keepouts} {
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($clearance * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set outline [$inst getBBox]
    set edges [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      set box [$iterm getBBox]
      set distances [list \
        west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$box yMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      set here [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $edges $edge]} {
        lassign [dict get $edges $edge] a b c d
        set here [list [expr {min($a, [lindex $here 0])}] [expr {min($b, [lindex $here 1])}] \
          [expr {max($c, [lindex $here 2])}] [expr {max($d, [lindex $here 3])}]]
      }
      dict set edges $edge $here
    }
    dict for {edge box} $edges {
      lassign $box a b c d
      lappend boxes [list [expr {$a - $grow}] [expr {$b - $grow}] [expr {$c + $grow}] [expr {$d + $grow}]]
    }
  }
  foreach keepout $keepouts {
    lappend boxes [lmap value $keepout { expr {round($value * $dbu)} }]
  }
  return $boxes
}

# Free intervals of each row, keyed by the row's south edge, in database units
proc spare_free_rows {block forbidden} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Fixed cells such as taps, by row
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set free [dict create]
  dict for {y pieces} $rows {
    set spans [lsort -integer -index 0 $pieces]
    if {[dict exists $fixed $y]} {
      foreach span [dict get $fixed $y] {
        set spans [spare_subtract $spans {*}$span]
      }
    }
    foreach box $forbidden {
      lassign $box a b c d
      if {$b < $y + $height && $d > $y} {
        set spans [spare_subtract $spans $a $c]
      }
    }
    dict set free $y $spans
  }
  return $free
}

# Find the group's place nearest to a point: three rows on top of each other with one common
# free span as wide as the group, on the site grid
proc spare_place {free height site width x y} {
  set best {}
  set best_cost 1e30
  foreach south [dict keys $free] {
    set dy [expr {abs($south + 1.5 * $height - $y)}]
    if {$dy >= $best_cost} { continue }
    set spans [dict get $free $south]
    for {set row 1} {$row < 3} {incr row} {
      set above [expr {$south + $row * $height}]
      if {![dict exists $free $above]} {
        set spans {}
        break
      }
      set spans [spare_intersect $spans [dict get $free $above]]
    }
    foreach span $spans {
      lassign $span a b
      set start [expr {int(ceil(double($a) / $site)) * $site}]
      set end [expr {int(floor(double($b - $width) / $site)) * $site}]
      if {$end < $start} { continue }
      set west [expr {round(($x - $width / 2.0) / $site) * $site}]
      set west [expr {min(max($west, $start), $end)}]
      set cost [expr {hypot($west + $width / 2.0 - $x, $dy)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $west $south]
      }
    }
  }
  return $best
}

# Clock port that drives a flop's clock pin before the tree, directly or through a clock gate
proc spare_flop_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Create the spare groups on the grid, fixed and tied, and write their record
# A group's flops take the clocks of the flops within reach of it: one on each clock where flops of
# both clocks stand side by side, as at the management side, else both on the one clock found there.
# A spare flop far from every flop of its clock would lengthen that clock's whole tree.
proc create_spares {block regions clearance keepouts reach enable record} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set height [[$first_row getSite] getHeight]

  # Flops and their clocks, as placed now
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[inst_centre $inst] [spare_flop_port $inst]]
    }
  }

  # Group width from its widest row
  set width 0
  foreach row $::spare_rows {
    set row_width 0
    foreach {name master} $row { incr row_width [[$db findMaster $master] getWidth] }
    set width [expr {max($width, $row_width)}]
  }

  set forbidden [spare_forbidden $block $clearance $keepouts]
  set enable_net [port_net $block $enable]
  set out [open $record w]
  puts $out "# name\tmaster\tlocation\torient\tgroup\tclock"
  set group 0
  set free [spare_free_rows $block $forbidden]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  foreach point [spare_points $regions] {
    lassign $point px py
    set place [spare_place $free $height $site $width [expr {$px * $dbu}] [expr {$py * $dbu}]]
    if {$place eq ""} { flow_fail "no place for a spare group near $px $py" }
    lassign $place west south
    set label [format %02d $group]
    set centre [list [expr {$west + $width / 2}] [expr {$south + 3 * $height / 2}]]
    set near [dict create]
    set nearest {}
    set nearest_distance 1e30
    foreach flop $flops {
      lassign $flop x y clock
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance <= $reach * $dbu} {
        dict set near $clock 1
      }
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $clock
      }
    }

    # With no flop in reach, take the nearest flop's clock, so that no clock reaches out for a spare
    if {[dict size $near] == 0 && $nearest ne ""} {
      dict set near $nearest 1
    }
    if {[dict exists $near mgmt_clk] && [dict exists $near clk]} {
      set clocks {mgmt_clk clk}
    } elseif {[dict exists $near mgmt_clk]} {
      set clocks {mgmt_clk mgmt_clk}
    } else {
      set clocks {clk clk}
    }

    # Tie net of the group
    set low [odb::dbNet_create $block "spare_${label}_low"]
    set y $south
    foreach row $::spare_rows {
      set orient [dict get $orients $y]
      set x $west
      foreach {name master} $row {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${label}_$name"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        set kind [spare_kind $master]
        set clock ""
        switch $kind {
          tie {
            [$inst findITerm L] connect $low
          }
          flop {
            set clock [lindex $clocks [string index $name end]]
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $enable_net
            [$inst findITerm CLK] connect [port_net $block $clock]
          }
          default {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $low }
            }
          }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        puts $out "[$inst getName]\t$master\t[$inst getLocation]\t$orient\t$label\t$clock"
      }
      dict set free $y [spare_subtract [dict get $free $y] $west [expr {$west + $width}]]
      incr y $height
    }
    $low setDoNotTouch 1
    incr group
  }
  close $out
  global_connect
  puts "flow: [expr {$group * [llength [concat {*}$::spare_rows]] / 2}] spare cells in $group groups"
}

# Clock port and gates between a flop's clock pin and the port, through the tree
proc spare_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return "gated" }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# Compare the spares with their record, count them by kind, and stop the stage on any fault
# A spare must stand where it was created, in its own master and fixed, a gate and the tie marked,
# every gate input and each flop's data on its group's tie, and each flop on a free leaf of its clock.
# A metal-only change names the spares that it uses: they must still stand in place in their own
# master, a used flop on its free leaf, and they leave the count.
proc check_spares {block record stage {used {}}} {
  if {$::spare_groups eq "off"} {
    puts "flow: $stage has no spare groups in this trial"
    return
  }
  if {![file exists $record]} { flow_fail "no spare record $record" }
  set source [open $record]
  set faults {}
  set counts [dict create]
  set used_counts [dict create]
  set recorded [dict create]
  set groups [dict create]
  while {[gets $source line] >= 0} {
    if {[string match #* $line]} { continue }
    lassign [split $line \t] name master location orient group clock
    dict set groups $group 1
    dict set recorded $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is lost"
      continue
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} { lappend faults "$name is $now, not $master" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend faults "$name moved" }
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    set kind [spare_kind $now]
    if {$name in $used} {
      dict incr used_counts $kind
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend faults "$name/[[$iterm getMTerm] getName] is open"
        }
      }
      if {$kind eq "flop"} {
        if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend faults "$name/SE is open" }
        set source_port [spare_clock_source $inst]
        if {$source_port ne $clock} { lappend faults "$name is clocked from '$source_port', not from a free leaf of $clock" }
      }
      continue
    }
    dict incr counts $kind
    set low [$block findNet "spare_${group}_low"]
    if {$low eq "NULL"} {
      lappend faults "tie net of group $group is lost"
      continue
    }
    switch $kind {
      tie {
        if {[[$inst findITerm L] getNet] ne $low} { lappend faults "$name drives no tie net" }
        if {![$inst isDoNotTouch]} { lappend faults "$name is not marked" }
      }
      flop {
        if {[[$inst findITerm D] getNet] ne $low} { lappend faults "$name/D is off its tie" }
        if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend faults "$name/SE is open" }
        if {[$inst isDoNotTouch]} { lappend faults "$name is marked, which stops the tree builder" }
        set source_port [spare_clock_source $inst]
        if {$::spare_flop_clock eq "off"} { set clock "" }
        if {$source_port ne $clock} { lappend faults "$name is clocked from '$source_port', not from a free leaf of $clock" }
      }
      default {
        if {![$inst isDoNotTouch]} { lappend faults "$name is not marked" }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            lappend faults "$name/[[$iterm getMTerm] getName] is off its tie"
          }
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend faults "$name/[[$iterm getMTerm] getName] is in use"
          }
        }
      }
    }
  }
  close $source
  foreach name $used {
    if {![dict exists $recorded $name]} { lappend faults "$name is used but not a recorded spare" }
  }

  # Every kind in the group's number, less the used ones
  set group_count [dict size $groups]
  set expected [dict create]
  foreach row $::spare_rows {
    foreach {name master} $row { dict incr expected [spare_kind $master] }
  }
  set line "flow: $stage spares in $group_count groups:"
  dict for {kind each} $expected {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set taken [expr {[dict exists $used_counts $kind] ? [dict get $used_counts $kind] : 0}]
    append line " $kind $found"
    if {$found != $each * $group_count - $taken} {
      lappend faults "$found spare cells of kind $kind, not [expr {$each * $group_count - $taken}]"
    }
  }
  if {[llength $used]} { append line ", [llength $used] used" }
  puts $line
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "flow: spare fault: $fault" }
    flow_fail "[llength $faults] spare faults at $stage"
  }
}

# Open the clock pin of every spare flop and return the flops with the nets that they left
proc release_spare_flops {block} {
  set released {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop? [$inst getName]]} { continue }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} { continue }
    $pin disconnect
    lappend released [list $inst $net]
  }
  puts "flow: [llength $released] spare flops taken off their clocks"
  return $released
}

# Centre of an instance in database units
proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Move the spare flops of each leaf onto a leaf of their own, a buffer beside the leaf's buffer
# and fed from the same net
# The tree builder clusters a group's flops with the nearest functional flops, and the leaf's wire
# then runs out to the group. On their own leaf the spare flops take that wire off the functional
# leaf, which keeps the slew of a compact leaf, and they reach the edge through as many buffers.
proc split_spare_leaves {block cell} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop? [$inst getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { continue }
    dict lappend leaves [$net getName] "[$inst getName]/CLK"
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name pins} $leaves {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      flow_fail "the spare flops on $name have no clock buffer before them"
    }
    set feed [[$driver findITerm A] getNet]
    lassign [spare_centre $driver] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name spare_clock_$count -net_name spare_clock_$count]
    set input [[$block findInst [get_name $buffer]] findITerm A]
    $input disconnect
    $input connect $feed
    incr count
  }
  puts "flow: spare flops of $count leaves moved to leaves of their own"
}

# Move each instance whose name matches one of the patterns, and whose centre lies outside every
# spare region, to the nearest place inside one; the detailed placer then legalizes it there
# A flop with a single distant load is as short for the placer anywhere on the way to that load, so
# it may stand outside the regions and out of the spares' reach.
proc keep_in_spare_regions {block regions patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set matched 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1 ; break }
    }
    if {!$hit} { continue }
    incr matched
    set box [$inst getBBox]
    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    lassign [spare_centre $inst] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set best ""
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      set nx [expr {min(max($x, $x0 + $width / 2), $x1 - $width / 2)}]
      set ny [expr {min(max($y, $y0 + $height / 2), $y1 - $height / 2)}]
      set distance [expr {hypot($nx - $x, $ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
    }
    lassign $best distance nx ny
    if {$distance < 0.001} { continue }
    $inst setLocation [expr {round(($nx - $width / 2) * $dbu)}] [expr {round(($ny - $height / 2) * $dbu)}]
    puts [format "flow: moved %s %.1f um from (%.1f, %.1f) into the spare regions at (%.1f, %.1f)" $name $distance $x $y $nx $ny]
    incr moved
  }
  if {!$matched} { flow_fail "no instance matches the flops kept in the spare regions: $patterns" }
  puts "flow: $moved of $matched flops kept in the spare regions moved into them"
}
