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
# Each line gives transitions a second and the share of time high for an input port or a cell pin. Cells
# that the layout adds (buffers, the tree, repair) take their activity from the pins that drive them.
set block [ord::get_db_block]
set file [open $activity]
set applied 0
set missing 0
set annotated [dict create]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields kind name pin density duty
  if {[llength $fields] != 5 || $kind ni {port pin} || ![string is double -strict $density] || ![string is double -strict $duty]} {
    flow_fail "unparsed activity line: $line"
  }
  set per_period [expr {$density * 1e-9}]
  if {$kind eq "pin"} {
    set inst [$block findInst $name]
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name/$pin]]
    if {$inst eq "NULL" || [llength $pins] != 1} {
      if {$missing < 5} { puts "flow: no pin $name/$pin" }
      incr missing
      continue
    }
    set_power_activity -pins $pins -activity $per_period -duty $duty
    dict set annotated [$inst getName]/$pin 1
  } else {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
      if {$missing < 5} { puts "flow: no input port $name" }
      incr missing
      continue
    }
    set_power_activity -input_ports [get_ports [string map {[ \\[ ] \\]} $name]] -activity $per_period -duty $duty
  }
  incr applied
}
close $file
if {$applied == 0} {
  flow_fail "no activity from $activity applies to this stage"
}
puts "flow: storm activity on $applied ports and pins, $missing names not in this stage"

# Check that every clock gate and every register behind one has its own activity
# The timer takes a gated clock at the full rate of its source unless told otherwise. A gate's GCLK
# activity reaches the tree buffers that the layout put behind it, and a register's own clock pin
# activity wins over that.
set gates 0
set behind 0
set unset {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {![dict exists $annotated [$inst getName]/GCLK]} {
    lappend unset [$inst getName]/GCLK
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr behind
        if {![dict exists $annotated [$load getName]/CLK]} {
          lappend unset [$load getName]/CLK
        }
      }
    }
  }
}
if {[llength $unset]} {
  flow_fail "[llength $unset] gated clock pins have no activity of their own, such as [lrange $unset 0 2]"
}
puts "flow: $behind registers behind $gates clock gates, each clock pin and gate output at its own activity"

# Write each instance's power, and the groups
report_power -instances [get_cells *] -format json -digits 6 > $out.json
report_power > $out.rpt
write_def $out.def
puts "flow: wrote $out.json, $out.rpt and $out.def"
puts "flow: done power"
