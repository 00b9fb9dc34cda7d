# Storm power settings shared by both levels

# Swap every LVT scan flop to RVT, whose clock pin draws about 5% less in the storm
# Setup repair, which may choose either flavour, brings back LVT where a path needs it. Unscanned
# flops, the synchronizers' stages, keep their flavour.
proc use_rvt_scan_flops {block} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFHx\d+_ASAP7_75t_L$} $name]} {
      $inst swapMaster [$db findMaster [regsub {_L$} $name _R]]
      incr swapped
    }
  }
  puts "flow: $swapped scan flops swapped to RVT"
}
