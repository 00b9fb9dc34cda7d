# Metal-only edits on the ECO's top

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl

read_physical
read_db $::env(METAL_START)
set block [ord::get_db_block]
set spare_record $::env(SPARE_RECORD)

# Read the spare record
set spares [dict create]
set source [open $spare_record]
while {[gets $source line] >= 0} {
  if {[string match #* $line]} { continue }
  dict set spares [lindex [split $line \t] 0] 1
}
close $source

# Record every cell and every marked cell and net as they stand
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start_cells [dict create]
set marked_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
  if {[$inst isDoNotTouch]} { lappend marked_cells [$inst getName] }
}
set marked_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend marked_nets [$net getName] }
}

# Pins of a net, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

# Read the edit list: instance, pin, net or '-', and 'existing' on the cut of a cell that is no spare
set rows {}
set source [open $::env(METAL_EDITS)]
set number 0
while {[gets $source line] >= 0} {
  incr number
  set line [string trimright $line "\r"]
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} { continue }
  set fields [split $line \t]
  if {[llength $fields] ni {3 4} || ([llength $fields] == 4 && [lindex $fields 3] ne "existing")} {
    flow_fail "edit list line $number is not instance, pin, net and an optional 'existing': $line"
  }
  lappend rows [list $number {*}$fields]
}
close $source
if {[llength $rows] == 0} { flow_fail "the edit list $::env(METAL_EDITS) has no edit" }
puts "flow: [llength $rows] edits in $::env(METAL_EDITS)"

# Apply each edit, recording the pins of every net that it touches as they stood
set touched [dict create]
set used {}
set created {}
set named_pins {}
foreach row $rows {
  lassign $row number inst_name pin net_name mark
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "edit list line $number: no instance $inst_name" }
  set spare [dict exists $spares $inst_name]
  if {!$spare && $mark ne "existing"} {
    flow_fail "edit list line $number: $inst_name is not a spare; the cut of an existing cell pin must be marked 'existing'"
  }
  if {$spare && $mark eq "existing"} { flow_fail "edit list line $number: $inst_name is a spare, not an existing cell" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow_fail "edit list line $number: $inst_name has no pin $pin" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { flow_fail "edit list line $number: $inst_name/$pin is a supply pin" }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    flow_fail "edit list line $number: $inst_name/$pin is already on $net_name"
  }
  if {$old eq "NULL" && $net_name eq "-"} { flow_fail "edit list line $number: $inst_name/$pin is open already" }

  # Lift the marks while the pin moves, since the database keeps a marked cell's or net's pins
  set cell_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {![dict exists $touched [$old getName]]} { dict set touched [$old getName] [net_pins $old] }
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  if {$net_name ne "-"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      lappend created $net_name
      dict set touched $net_name {}
    } elseif {![dict exists $touched $net_name]} {
      dict set touched $net_name [net_pins $net]
    }
    if {[$net getSigType] in {POWER GROUND}} { flow_fail "edit list line $number: $net_name is a supply net" }
    set net_mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_mark
  }
  $inst setDoNotTouch $cell_mark
  if {$spare && $inst_name ni $used} { lappend used $inst_name }
  lappend named_pins $iterm
  puts "flow: line $number: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}
puts "flow: [llength $used] spares used, [llength $created] nets created"

# No cell may be added, removed, moved, flipped, resized or change its status
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "flow: added $name"
    incr faults
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    puts "flow: changed $name: [dict get $start_cells $name] to [cell_state $inst]"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "flow: [dict size $start_cells] cells at the start, [llength [$block getInsts]] now"
  incr faults
}
if {$faults} { flow_fail "$faults cells added, removed or changed by the edits" }

# Nets whose pins changed, which the route stage wires again
set changed {}
dict for {name before} $touched {
  set net [$block findNet $name]
  if {[net_pins $net] ne $before} { lappend changed $name }
}
set changed [lsort $changed]

# Every input that the list names must end on a net, and every changed net with loads have one driver
set faults {}
foreach iterm [lsort -unique $named_pins] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
  }
}
foreach name $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1} { lappend faults "$name has $drivers drivers" }
  if {$drivers == 0 && $loads > 0} { lappend faults "$name has $loads loads and no driver" }
}
foreach fault $faults { puts "flow: edit fault: $fault" }
if {[llength $faults]} { flow_fail "[llength $faults] faults in the edited connections" }

# Check the unused spares as before and the used ones in place
check_spares $block $spare_record metal_edit $used

# Write the changed nets, the used spares and the marks, which a DEF does not carry, for the later stages
set out [open $build/changed_nets.txt w]
foreach name $changed { puts $out $name }
close $out
puts "flow: [llength $changed] changed nets: [join $changed {, }]"
set out [open $build/used_spares.txt w]
foreach name $used { puts $out $name }
close $out
set out [open $build/marks.txt w]
foreach name $marked_cells { puts $out [list cell $name] }
foreach name $marked_nets { puts $out [list net $name] }
close $out

write_db $build/metal_edit.odb
write_def $build/metal_edit.def

# The edited DEF must equal the start in everything but its connections
if {[catch {exec python3 $::env(FLOW_ROOT)/scripts/def_digest.py --lef $::env(TECH_LEF) $build/metal_edit.def \
    --check $::env(METAL_DIGEST) --allow connections 2>@1} result]} {
  puts $result
  flow_fail "the edited layout differs from the start beyond its connections"
}
puts $result
puts "flow: done edit"
