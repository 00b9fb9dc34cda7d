# Clock gates of the RTL

# Size every integrated clock gate like the leaf buffer of the tree that it replaces. Synthesis
# maps each gate of the RTL to one small gate; here each becomes the LVT gate whose delay and
# slew at a leaf's load (64 flops, about 30 fF) match the leaf buffer's (BUFx8 at SS: 53 ps, slew
# 54 ps; this gate: 40 ps, slew 49 ps), so that a gated branch reaches its flops about when a
# free leaf does. A gate with more flops than a leaf drives leaf buffers that the tree builds.
proc size_clock_gates {block gate_master} {
  set db [ord::get_db]
  set master [$db findMaster $gate_master]
  if {$master eq "NULL"} {
    flow_fail "no clock gate cell $gate_master"
  }
  set count 0
  set loads {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name]} {
      continue
    }
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL"} {
      flow_fail "clock gate [$inst getName] drives nothing"
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks < 8} {
      flow_fail "clock gate [$inst getName] drives $sinks pins, under the 8 flops of a group"
    }
    lappend loads $sinks
    if {$name ne $gate_master} {
      $inst swapMaster $master
    }
    incr count
  }
  if {$count == 0} {
    flow_fail "the netlist holds no clock gate"
  }
  set loads [lsort -integer $loads]
  puts "flow: $count clock gates as $gate_master, driving [lindex $loads 0] to [lindex $loads end] pins"
  return $count
}
