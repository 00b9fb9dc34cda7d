# Partition and memory placement

# Fix a macro with its lower left corner at x y
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "flow: macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Number each partition by the first egress port that it drives
set partitions {}
foreach inst [instances_of $partition_master] {
  set net [[$inst findITerm {eg_valid[0]}] getNet]
  set port ""
  foreach bterm [$net getBTerms] {
    regexp {^eg_valid\[(\d+)\]$} [$bterm getName] -> port
  }
  if {$port eq "" || $port % 16} {
    flow_fail "partition [$inst getName] drives no egress port group"
  }
  lappend partitions [list [expr {$port / 16}] $inst]
}
set partitions [lsort -integer -index 0 $partitions]
if {[lmap entry $partitions {lindex $entry 0}] ne {0 1 2 3}} {
  flow_fail "expected partitions 0 to 3, found [lmap entry $partitions {lindex $entry 0}]"
}

# Set the partitions side by side in R0, port 0 at the west
# Each origin stands on an M5 track, so that the partition's north and south pins meet the top's tracks.
set partition_y [expr {round($south_strip / 0.048) * 0.048}]
foreach entry $partitions {
  lassign $entry k inst
  set x [expr {round(($edge_margin + $k * ($partition_width + $channel)) / 0.048) * 0.048}]
  place_fixed $inst $x $partition_y R0
}
set partition_top [expr {$partition_y + $partition_height}]

# Row the ingress buffer and the alias tables at the centre of the north strip, against its top edge
# Buffer slice b holds bits 64b to 64b+63 of the bus, so the slices stand west to east under the
# ingress pins of their bits, with the alias tables at the ends. The macros west of the centre are
# mirrored, so that every pin edge faces a gap of logic. Each origin stands on the site grid and on an
# M4 track, so that the macros' M4 pins meet the top's tracks.
set buffers [instances_of $buffer_master]
set tables [instances_of $alias_master]
if {[llength $buffers] != 4 || [llength $tables] != 2} {
  flow_fail "expected 4 ingress buffer and 2 alias table macros, found [llength $buffers] and [llength $tables]"
}
set row [list \
  [list [lindex $tables 0] MY] [list [lindex $buffers 0] MY] [list [lindex $buffers 1] MY] \
  [list [lindex $buffers 2] R0] [list [lindex $buffers 3] R0] [list [lindex $tables 1] R0]]
set row_width 0.0
foreach entry $row {
  set row_width [expr {$row_width + [[[lindex $entry 0] getMaster] getWidth] / double($dbu) + $pin_gap}]
}
set core_top [expr {$die_height - $core_margin}]
set x [expr {$die_width / 2 - $row_width / 2}]
foreach entry $row {
  lassign $entry inst orient
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$orient eq "R0"} {
    set x [expr {$x + $pin_gap}]
  }
  set x [expr {round($x / 0.432) * 0.432}]
  set y [expr {floor(($core_top - $height) / 2.16) * 2.16}]
  place_fixed $inst $x $y $orient

  # Keep the first microns in front of the pins for the hold buffers of the macro's inputs
  if {$orient eq "R0"} {
    create_blockage -region [list [expr {$x - $pin_keepout}] $y $x [expr {$y + $height}]] -soft
    set x [expr {$x + $width}]
  } else {
    set x [expr {$x + $width}]
    create_blockage -region [list $x $y [expr {$x + $pin_keepout}] [expr {$y + $height}]] -soft
    set x [expr {$x + $pin_gap}]
  }
}
