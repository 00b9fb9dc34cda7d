# Top power grid

# Supply nets, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips: rails, then the partition's M5, M6 and M7 pattern
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

# Whole core: the M8 straps, and the M9 straps that the bumps land on, which are the supply pins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# Join the layers, spacing the cuts above M6 to the deck's via spacing, which the default arrays break
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M8 straps of their own over each partition's M7 supply pins, fed by the M9 straps
# The straps stay within the pins, so that none straddles a pin end where a via can't stand. A VDD
# and a VSS strap flank the middle of the pins, where a partition's current meets its pins when the
# partition is taken as one load.
set pins_bottom Inf
set pins_top -Inf
foreach mterm [[[ord::get_db] findMaster $partition_master] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pins_bottom [expr {min($pins_bottom, [$box yMin] / double($dbu))}]
      set pins_top [expr {max($pins_top, [$box yMax] / double($dbu))}]
    }
  }
}
set m8_offset [expr {fmod(($pins_top + $pins_bottom) / 2 - $m8_pitch / 4, $m8_pitch)}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list "^$partition_master\$"] -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# Memories: M5 straps of their own over each memory take its M4 supply stripes up to the M6 straps
# A VDD and a VSS strap flank the middle of the memory, where its current meets each stripe when the
# memory is taken as one load, and the straps stand at half the strip pitch.
set memory_pitch [expr {$m5_pitch / 2}]
foreach master [list $alias_master $buffer_master] {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells [list "^$master\$"] \
    -orient $macro_orients -halo [list $macro_halo 0 $macro_halo 0]
  add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing [expr {$memory_pitch / 2 - $m5_width}] \
    -pitch $memory_pitch -offset [expr {fmod($width / 2 - $memory_pitch / 4, $memory_pitch)}]
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen
