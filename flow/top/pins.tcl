# Top pin placement

# Put a pin on the nearest track of the pin layer, on the north or south edge
proc edge_pin {name x edge} {
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
}

# Place a list of pins west to east from x at a fixed pitch
proc edge_row {names x pitch} {
  foreach name $names {
    edge_pin $name $x north
    set x [expr {$x + $pitch}]
  }
  return $x
}

# List the bits of a port in index order
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list 0 $port]
    } elseif {[string first "$name\[" $port] == 0} {
      lappend found [list [string range $port [string length $name]+1 end-1] $port]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Drop each egress and credit port straight below the partition pin that it meets
set count 0
foreach name $port_pins {
  foreach bit [bits $name] {
    set target ""
    foreach iterm [[[$block findBTerm $bit] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      flow_fail "port $bit meets no partition pin"
    }
    set box [$target getBBox]
    edge_pin $bit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] south
    incr count
  }
}
puts "flow: $count egress and credit pins on the south edge"

# Centre the ingress bus on the die, the clock and reset in the middle of its control pins
set ingress [concat [lrange [bits in_data] 0 127] in_valid in_sof in_eof [bits in_port] [bits in_words] \
  clk rst_n in_ready [lrange [bits in_data] 128 255]]
set centre [expr {$die_width / 2}]
set x [expr {$centre - [lsearch $ingress clk] * $ingress_pitch}]
set ingress_west $x
set ingress_east [edge_row $ingress $x $ingress_pitch]
puts "flow: ingress bus from [format %.2f $ingress_west] to [format %.2f $ingress_east] um"

# Set the register port in the west part, where its logic sits
set register [concat mgmt_clk mgmt_rst_n reg_req reg_write [bits reg_addr] [bits reg_wdata] reg_ack [bits reg_rdata]]
set register_west [expr {$die_width / 4 - [llength $register] * $register_pitch / 2}]
edge_row $register $register_west $register_pitch

# Set the scan inputs east of the ingress bus, near the top's flops that begin the chains, and the
# outputs of the core chains at the east end, above the edge of partition 3 where they leave it
set outputs [lrange [bits scan_out] 0 end-1]
edge_row [concat scan_en [bits scan_in] [lindex [bits scan_out] end]] [expr {$ingress_east + 10.0}] $scan_pitch
edge_row $outputs [expr {$die_width - $edge_margin - [llength $outputs] * $scan_pitch}] $scan_pitch

# Stop at any port left without a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    flow_fail "port [$bterm getName] has no place"
  }
}
