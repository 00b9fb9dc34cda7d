# Clock gates and the tree cells behind them

# Write one line for each clock gate and for each buffer or inverter that its gated clock reaches:
# gate, cell, and the count of register clock pins below the gate
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set out [open $::env(GATE_OUT) w]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  incr gates
  set cells [list [$inst getName]]
  set pins 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend cells [$load getName]
        foreach other [$load getITerms] {
          if {[$other isOutputSignal]} { lappend nets [$other getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr pins
      }
    }
  }
  foreach cell $cells { puts $out "[$inst getName]\t$cell\t$pins" }
}
close $out
if {$gates == 0} {
  puts "gate_cones: FAIL no clock gate in $::env(GATE_DB)"
  exit 1
}
puts "gate_cones: $gates clock gates written to $::env(GATE_OUT)"
