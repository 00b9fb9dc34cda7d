# Top scan swap and chain stitching

source $::env(FLOW_ROOT)/flow/egress/scan.tcl

# Clock port that reaches a flop's clock pin directly or through one clock gate, as before the tree
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Synchronizer stages stay off the chains
proc unscanned {inst} {
  foreach pattern $::unscanned_flops {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Swap every flop but the synchronizer stages for its scan twin, with the scan enable on SE
proc swap_top_flops {block enable} {
  set db [ord::get_db]
  set enable_net [port_net $block $enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    if {[unscanned $inst]} {
      incr kept
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "flow: swapped $swapped flops to scan flops, kept $kept synchronizer flops off the chains"
}

# Order flops from east to west in columns about as wide as the group is tall, snaking north and south
proc snake_west {flops} {
  set ys [lmap flop $flops { lindex $flop 2 }]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set east [tcl::mathfunc::max {*}$xs]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {($east - $x) / $height}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }
}

# Thread a chain from a start net through the flops, and return the last flop's output net
proc thread_chain {block start flops} {
  set previous $start
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $output connect $previous
    }
  }
  return $previous
}

# Cell inputs on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Flops of each chain in one partition, from the partition's chain listing
proc partition_chain_lengths {path chains} {
  if {![file exists $path]} { flow_fail "no partition chain listing $path" }
  set lengths [lrepeat $chains 0]
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    set chain [lindex [split $line \t] 0]
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chains} { flow_fail "unreadable chain listing line: $line" }
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  }
  close $source
  return $lengths
}

# Top flops of each core chain, so that the chains through all partitions differ by one flop at most
proc top_band_sizes {block chains total} {
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} { incr partitions }
  }
  set lengths [partition_chain_lengths $::env(PARTITION_CHAINS) $chains]
  set whole [expr {$total + $partitions * [tcl::mathop::+ {*}$lengths]}]
  set sizes {}
  set full {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$whole / $chains + ($chain < $whole % $chains ? 1 : 0)}]
    set size [expr {$length - $partitions * [lindex $lengths $chain]}]
    if {$size < 1} { flow_fail "chain $chain gets no top flop" }
    lappend sizes $size
    lappend full $length
  }
  puts "flow: core chains of [join $full {, }] flops, [join $sizes {, }] of them at the top"
  return $sizes
}

# Stitch the top's scan flops by location
# Chains 0 to 7 take the core flops in bands from the south, each from its scan input port to the
# gate that holds the same input of partition 0 at 0 outside shift. Partition 0's chains run on
# through partitions 1 to 3 to the scan outputs. Chain 8 takes the management flops from its scan
# input port to its scan output port.
proc stitch_top_chains {block chains} {
  set core {}
  set management {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    switch [flop_clock $inst] {
      clk { lappend core [list $inst $x $y] }
      mgmt_clk { lappend management [list $inst $x $y] }
      default { flow_fail "scan flop [$inst getName] is on no clock port" }
    }
  }
  set core [lsort -integer -index 2 $core]
  set total [llength $core]
  if {$total < $chains || [llength $management] == 0} {
    flow_fail "$total core and [llength $management] management scan flops for $chains core chains"
  }

  # Find partition 0 by the first egress port
  set entry ""
  foreach iterm [[[$block findBTerm {eg_valid[0]}] getNet] getITerms] {
    set entry [$iterm getInst]
  }

  # Size each chain's band so that the whole chains, partitions included, differ by one flop at most
  set sizes [top_band_sizes $block $chains $total]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {$first + [lindex $sizes $chain] - 1}]
    set ordered [snake_west [lrange $core $first $last]]
    set first [expr {$last + 1}]

    # Check that the port reaches the partition pin only through the gate, never straight
    set input [port_net $block "scan_in\[$chain\]"]
    set pin [$entry findITerm "scan_in\[$chain\]"]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] eq [$input getName]} {
      flow_fail "scan_in\[$chain\] meets [$entry getName] with no gate on scan_en"
    }

    # Thread the chain from the port, and let its last flop drive the gate in place of the port
    set gate_inputs [net_loads $input]
    if {[llength $gate_inputs] == 0} {
      flow_fail "scan_in\[$chain\] drives no gate"
    }
    foreach iterm $gate_inputs {
      $iterm disconnect
    }
    set tail [thread_chain $block $input $ordered]
    foreach iterm $gate_inputs {
      $iterm connect $tail
    }
    puts "flow: scan chain $chain has [llength $ordered] top flops before the gate of [$entry getName]/scan_in\[$chain\]"
  }

  set ordered [snake_west $management]
  set tail [thread_chain $block [port_net $block "scan_in\[$chains\]"] $ordered]
  set out [$block findBTerm "scan_out\[$chains\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $tail
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  puts "flow: scan chain $chains has [llength $ordered] management flops"
}
