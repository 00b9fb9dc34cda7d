# Storm power of a saved stage

source $::env(FLOW_ROOT)/flow/common/setup.tcl

set stage    $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set out      $::env(POWER_OUT)

open_stage $stage TT
read_sdc $::env(FUNC_SDC)

# Propagate the clocks once the tree is built
if {$stage ne "place"} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
# Wires are estimated from placement at every stage, since the extracted wires of a session do not reach
# the power report; at the tree this estimate came within 0.3% of sign-off's figure on release 1.1
estimate_parasitics -placement

# Read the storm activity of ports and of the synthesized cells' pins
# The file gives transitions a second and the share of time high for each port or pin. Cells that the
# layout adds (buffers, the tree, repair) are left to the timer, because a name such as hold12 can
# stand for another net in another layout.
set layout_names {^(clk(buf|inv|load)_|input\d+$|output\d+$|hold\d+$|wire\d+$|max_length\d+$|max_cap\d+$|load_slew\d+$|fanout\d+$|rebuffer\d+$|split\d+$|remap\d+$|clone\d+$)}
set block [ord::get_db_block]
set file [open $activity]
set applied 0
set skipped 0
set missing 0
set tail 0
while {[gets $file line] >= 0} {
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {[string match "set *" $line]} {
      flow_fail "unparsed activity line: $line"
    }
    incr tail
    continue
  }
  if {$tail} {
    flow_fail "activity line after the file's closing block: $line"
  }
  set name [subst -nocommands -novariables $name]
  set per_period [expr {$density * 1e-9}]
  if {[regexp {^(.+)\.([A-Za-z0-9_]+(\[[0-9]+\])?)$} $name -> inst pin] && [$block findInst $inst] ne "NULL"} {
    if {[regexp $layout_names $inst]} {
      incr skipped
      continue
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $inst/$pin]]
    if {[llength $pins] != 1} {
      if {$missing < 5} { puts "flow: no pin $inst/$pin" }
      incr missing
      continue
    }
    set_power_activity -pins $pins -activity $per_period -duty $duty
  } elseif {[$block findBTerm $name] ne "NULL"} {
    if {[[$block findBTerm $name] getIoType] ne "INPUT"} {
      incr skipped
      continue
    }
    set_power_activity -input_ports [get_ports [string map {[ \\[ ] \\]} $name]] -activity $per_period -duty $duty
  } else {
    if {$missing < 5} { puts "flow: no port or instance $name" }
    incr missing
    continue
  }
  incr applied
}
close $file
if {$applied == 0} {
  flow_fail "no activity from $activity applies to this stage"
}
puts "flow: storm activity on $applied ports and pins, $skipped outputs and pins of layout cells left to the timer, $missing names not in this stage"

# Write each instance's power, and the groups
report_power -instances [get_cells *] -format json -digits 6 > $out.json
report_power > $out.rpt
write_def $out.def
puts "flow: wrote $out.json, $out.rpt and $out.def"
puts "flow: done power"
