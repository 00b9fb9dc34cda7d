# Spare check on a layout with one spare removed

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl
read_physical
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Let a failed check return here instead of ending the session
proc flow_fail {message} {
  error $message
}

# Check the layout as built, which must pass
if {[catch {check_spares $block $::env(SPARE_RECORD) built} message]} {
  puts "spare_check_bad: FAIL the layout as built fails: $message"
  exit 1
}

# Remove the first spare of the record's second group, which must fail
set victim ""
foreach inst [$block getInsts] {
  if {[string match spare_01_* [$inst getName]]} {
    set victim [$inst getName]
    break
  }
}
if {$victim eq ""} {
  puts "spare_check_bad: FAIL the layout has no group 01"
  exit 1
}
# Lift the marks first, since the database keeps a marked net's pins
[$block findNet spare_01_low] setDoNotTouch 0
[$block findInst $victim] setDoNotTouch 0
odb::dbInst_destroy [$block findInst $victim]
puts "spare_check_bad: removed $victim"
if {[catch {check_spares $block $::env(SPARE_RECORD) removed} message]} {
  puts "spare_check_bad: PASS the check fails with $victim removed: $message"
  exit 0
}
puts "spare_check_bad: FAIL the check passes with $victim removed"
exit 1
