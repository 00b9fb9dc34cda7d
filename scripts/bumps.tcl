# Bump map of the top

# The bumps stand on a square grid centred on the die, VDD and VSS alternating in both directions.
# Each bump lands on a square pad of M9 and feeds every M9 strap of its own rail under the pad,
# at points spaced along the strap. The map and the feed points are written to the build folder.
set point_step 4.0
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Collect the M9 straps of each rail
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($rail) [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
}

# Feed the straps under each pad
set bumps {}
set points(VDD) {}
set points(VSS) {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set rail [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $i * $bump_pitch}]
    set y [expr {$y0 + $j * $bump_pitch}]
    set fed 0
    foreach strap $straps($rail) {
      lassign $strap left right bottom top
      if {$left < $x - $bump_pad / 2 || $right > $x + $bump_pad / 2} {
        continue
      }
      set centre [expr {($left + $right) / 2}]
      for {set py [expr {$y - $bump_pad / 2 + $point_step / 2}]} {$py < $y + $bump_pad / 2} {set py [expr {$py + $point_step}]} {
        if {$py >= $bottom && $py <= $top} {
          lappend points($rail) [format {["M9", %.3f, %.3f]} $centre $py]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      flow_fail [format "the %s bump at %.1f %.1f um covers no M9 strap of its rail" $rail $x $y]
    }
    lappend bumps [format "B%d_%d,%s,%.3f,%.3f,%.1f,%d" $j $i $rail $x $y $bump_pad $fed]
  }
}

# Write the map and the feed points, in the form of the sign-off configuration
set out [open $build/bumps.csv w]
puts $out "# Bump map of hoopoe_mre, written by scripts/bumps.tcl"
puts $out "bump,net,x_um,y_um,pad_um,feed_points"
puts $out [join $bumps \n]
close $out
set out [open $build/bumps.toml w]
puts $out "# Bump feed points of hoopoe_mre on its M9 straps, written by scripts/bumps.tcl"
puts $out "\[power\]"
foreach rail {VDD VSS} {
  puts $out "sources.$rail = \[\n  [join $points($rail) ",\n  "],\n\]"
}
close $out
puts "flow: $columns x $rows bumps at $bump_pitch um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
