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
    set line [format "corner %s: %d registers, insertion %.1f to %.1f ps (skew %.1f ps); %d port registers, mean %.1f ps, spread %+.1f to %+.1f ps" \
      $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $ports] $mean \
      [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    puts $out $line
    puts "flow: $line"
  }
  close $out
}
