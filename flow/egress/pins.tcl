# Egress partition pins

# Place a row of pins on one edge, from a start point in steps along it, on the nearest free track
proc place_pin_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Egress ports on the south edge in MAC order, port 0 at the west, one group a port slot
# Each group stands at the middle of its slot, right above the top's buffers for that port.
set slot [expr {$core_width / $ports}]
for {set port 0} {$port < $ports} {incr port} {
  set names {}
  foreach pin $port_pins {
    if {$pin eq "eg_data"} {
      for {set bit 0} {$bit < 64} {incr bit} { lappend names "eg_data\[[expr {64 * $port + $bit}]\]" }
    } else {
      lappend names "$pin\[$port\]"
    }
  }
  set start [expr {$core_left + ($port + 0.5) * $slot - ([llength $names] - 1) * $south_pitch / 2}]
  place_pin_row $names $pin_ver_layer $start 0 $south_pitch 0
}

# North edge: the write data's low half to the west and high half to the east, and between them
# the write control and the returns of the queue, with clk and rst_n at the centre
set west {}
set east {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend west "wr_data\[$bit\]"
  lappend east "wr_data\[[expr {$bit + 128}]\]"
}
set before {}
foreach port [get_ports {wr_valid wr_sof wr_eof wr_words* wr_err wr_epoch wr_port* wr_mask*}] {
  lappend before [get_name $port]
}
set after {}
foreach port [get_ports {pt_disable* pt_ret_*}] { lappend after [get_name $port] }
set west [concat $west $before]
set east [concat $after $east]

# Take the plan's pitch, or the widest track multiple at which the longer half fits
set half [expr {max([llength $west], [llength $east]) + 1}]
set pitch [expr {floor(($die_width / 2 - $pin_corner) / $half / 0.048) * 0.048}]
set pitch [expr {min($pitch, $north_pitch)}]
set start [expr {$die_width / 2 - ([llength $west] + 0.5) * $pitch}]
place_pin_row [concat $west clk rst_n $east] $pin_ver_layer $start $die_height $pitch 0

# Scan ports in a cluster at mid-height, inputs on the west and outputs on the east at the same
# heights, so that the chains of neighbouring partitions join straight across the channel
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
set low [expr {$die_height / 2 - $scan_chains / 2 * $side_pitch}]
place_pin_row [concat $scan_in $scan_enable] $pin_hor_layer 0 $low 0 $side_pitch
place_pin_row $scan_out $pin_hor_layer $die_width $low 0 $side_pitch

# Check that no port was left out
foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { flow_fail "port [get_name $port] has no place" }
}
