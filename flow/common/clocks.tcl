# Clock insertion and port register spread

# Print, for each corner, the insertion of every register and the spread of the port registers
# around their mean, midway between early and late as the port budgets count them
proc report_clock_figures {clock path} {
  set sinks [::clock_arrival::sinks $clock]

  # Registers that take an input port or drive an output port, scan ports aside
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend outputs $port }
  }
  set port_regs {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} { continue }
    dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1
  }

  set out [open $path w]
  dict for {corner pins} $sinks {
    set all {}
    set ports {}
    dict for {pin time} $pins {
      lappend all $time
      if {[dict exists $port_regs [get_full_name [$pin instance]]]} { lappend ports $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$ports] / max(1, [llength $ports])}]
    set line [format "corner %s: %d registers, insertion %.1f to %.1f ps (skew %.1f ps), mean %.1f ps; %d port registers, mean %.1f ps, spread %+.1f to %+.1f ps" \
      $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [expr {[tcl::mathop::+ {*}$all] / max(1, [llength $all])}] [llength $ports] $mean \
      [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    puts $out $line
    puts "flow: $line"
  }
  close $out
}

# Mean of the early and late arrival of the rising clock at a pin, in one scene
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene [get_pins $pin] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_fail "no rising clock arrival at $pin: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Put a buffer before each partition clock pin that lags the latest by more than the spread, trying
# each buffer size and keeping the one that leaves the pin nearest the latest, if that is nearer
# than the pin was
proc even_partition_pins {block master buffers spread} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend pins "[$inst getName]/clk"
    }
  }
  set arrival {}
  foreach pin $pins {
    dict set arrival $pin [clock_pin_arrival $pin SS]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  foreach pin $pins {
    set lag [expr {$latest - [dict get $arrival $pin]}]
    if {$lag <= $spread} {
      puts "flow: partition clock pin $pin at [format %.1f [dict get $arrival $pin]] ps, [format %.1f $lag] ps early"
      continue
    }
    set best ""
    foreach cell $buffers {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clk_pin_delay -net_name clk_pin_delay]
      estimate_parasitics -placement
      set after [clock_pin_arrival $pin SS]
      set miss [expr {abs($latest - $after)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss $after]
      }
      remove_buffers [list [get_name $buffer]]
      estimate_parasitics -placement
    }
    lassign $best cell miss after
    if {$miss >= $lag} {
      puts "flow: partition clock pin $pin [format %.1f $lag] ps early, left so: the smallest buffer would put it [format %.1f $miss] ps late"
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clk_pin_delay -net_name clk_pin_delay
    puts "flow: partition clock pin $pin [format %.1f $lag] ps early, now [format %.1f [expr {$latest - $after}]] ps behind the latest with $cell before it"
  }
  detailed_placement
  estimate_parasitics -placement
}
