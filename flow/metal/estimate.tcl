# Timing estimate of the metal-only change before its layout run

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl

open_stage final {SS FF}
set block [ord::get_db_block]

# Apply the edit list to this session's copy of the start, which is never saved
set source [open $::env(METAL_EDITS)]
set ends {}
while {[gets $source line] >= 0} {
  if {$line eq "" || [string match #* $line]} { continue }
  lassign [split $line \t] name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { flow_fail "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow_fail "no pin $pin on $name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  set marked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } else {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $marked
  if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} { lappend ends "$name/$pin" }
}
close $source
puts "flow: edits applied, data inputs of registers on new nets: $ends"

# Wires of every net from placement, since the new nets have no routes yet
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# New paths into each changed register, and out of the new register
set path $::env(METAL_ESTIMATE)
set out [open $path w]
close $out
foreach end $ends {
  report_checks -path_delay min -corner FF -to [get_pins $end] -fields {cap slew input_pins} -digits 1 >> $path
  report_checks -path_delay max -corner SS -to [get_pins $end] -fields {cap slew input_pins} -digits 1 >> $path
  set hold [get_property [get_pins $end] slack_min]
  set setup [get_property [get_pins $end] slack_max]
  puts "flow: estimate $end hold slack [format %.1f $hold] ps (FF), setup slack [format %.1f $setup] ps (SS)"
}
puts "flow: wrote $path"
puts "flow: done estimate"
