# Metal stage's spare check on a layout with one unused spare moved

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl
read_physical
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Read the spares that the edits use
set source [open $::env(USED_SPARES)]
set used [split [string trim [read $source]] \n]
close $source
puts "metal_spare_check_bad: [llength $used] used spares: [join $used {, }]"

# Let a failed check return here instead of ending the session
proc flow_fail {message} {
  error $message
}

# Check the layout as edited, which must pass
if {[catch {check_spares $block $::env(SPARE_RECORD) edited $used} message]} {
  puts "metal_spare_check_bad: FAIL the layout as edited fails: $message"
  exit 1
}

# Move the first unused spare of the record one site east, which must fail
set victim ""
set source [open $::env(SPARE_RECORD)]
while {[gets $source line] >= 0} {
  set name [lindex [split $line \t] 0]
  if {![string match #* $line] && $name ni $used} {
    set victim $name
    break
  }
}
close $source
if {$victim eq ""} {
  puts "metal_spare_check_bad: FAIL no unused spare in the record"
  exit 1
}
set inst [$block findInst $victim]
set status [$inst getPlacementStatus]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
$inst setPlacementStatus $status
puts "metal_spare_check_bad: moved $victim by one site"
if {[catch {check_spares $block $::env(SPARE_RECORD) moved $used} message]} {
  puts "metal_spare_check_bad: PASS the check fails with $victim moved: $message"
  exit 0
}
puts "metal_spare_check_bad: FAIL the check passes with $victim moved"
exit 1
