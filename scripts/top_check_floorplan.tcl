# Floorplan and scan check of the placed top

# Reads the placed DEF with the LEFs and holds it to the floorplan, pin, grid and scan targets
# of the plan and to the flow's settings. Prints one line per failure and exits 1 on any.
source $::env(FLOW_ROOT)/flow/top/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc fail {message} {
  puts "top_check_floorplan: FAIL $message"
  incr ::failures
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Die: a rectangle of about 3:1
set aspect [expr {$die_width / $die_height}]
puts [format "top_check_floorplan: die %.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]
if {$aspect < 2.7 || $aspect > 3.5} {
  fail [format "aspect %.2f is not about 3:1" $aspect]
}

# Derive the die and core as the floorplan does, from the partition's view
# The width is rounded up to 0.432 um, eight sites and nine M5 tracks, and the height to whole rows.
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set derived_width [expr {2 * $edge_margin + 4 * $partition_width + 3 * $channel}]
set derived_width [expr {ceil($derived_width / 0.432 - 1e-6) * 0.432}]
set derived_height [expr {ceil(($south_strip + $partition_height + $north_strip) / $row_height - 1e-6) * $row_height}]
set derived_die [list 0 0 [expr {round($derived_width * $dbu)}] [expr {round($derived_height * $dbu)}]]
set margin [expr {round($core_margin * $dbu)}]
set derived_core [list $margin $margin [expr {[lindex $derived_die 2] - $margin}] [expr {[lindex $derived_die 3] - $margin}]]
puts [format "top_check_floorplan: derived die %.3f x %.3f um from 4 partitions of %.3f x %.3f um" \
  $derived_width $derived_height $partition_width $partition_height]

# Compare the die and the core with the derivation
set core [$block getCoreArea]
set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set placed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc box_um {box} {
  format "(%g, %g) to (%g, %g)" {*}[lmap value $box { um $value }]
}
if {$placed_die ne $derived_die} {
  fail "die [box_um $placed_die] um, derived [box_um $derived_die] um"
}
if {$placed_core ne $derived_core} {
  fail "core [box_um $placed_core] um, derived [box_um $derived_core] um"
}

# Check the grid of sites and rows
foreach {name box} [list die $placed_die core $placed_core] {
  lassign $box x0 y0 x1 y1
  if {$x0 % [$site getWidth] || $x1 % [$site getWidth] || $y0 % [$site getHeight] || $y1 % [$site getHeight]} {
    fail "$name [box_um $box] um is off the grid of $site_width um sites and $row_height um rows"
  }
}

# Hold the derived die to the locked goal
set limits $::env(FLOW_ROOT)/signoff/$::env(DESIGN).limits.toml
set goal ""
set stream [open $limits]
set lines [split [read $stream] \n]
close $stream
set section ""
set figure ""
foreach line $lines {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    set section $line
    set figure ""
  } elseif {$section eq {[[goal]]} && [regexp {^figure\s*=\s*"(\w+)"} $line -> name]} {
    set figure $name
  } elseif {$section eq {[[goal]]} && $figure eq "die_area_um2" && [regexp {^max\s*=\s*([0-9.]+)$} $line -> value]} {
    set goal $value
  }
}
set derived_area [expr {$derived_width * $derived_height}]
if {$goal eq ""} {
  fail "$limits has no die_area_um2 goal with a max"
} elseif {$derived_area > $goal} {
  fail [format "derived die of %.1f um2 is over the goal of %g um2" $derived_area $goal]
} else {
  puts [format "top_check_floorplan: derived die of %.1f um2 within the goal of %g um2" $derived_area $goal]
}

# Partitions: four, R0, in one row, port order west to east, channels at most 12 um
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  lappend partitions [list [um [[$inst getBBox] xMin]] $inst]
}
set partitions [lmap entry [lsort -real -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions, not 4"
}
set previous ""
foreach inst $partitions k {0 1 2 3} {
  if {$inst eq ""} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "partition [$inst getName] has orientation [$inst getOrient]"
  }
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$gap < 0 || $gap > 12.0} {
      fail [format "channel of %.2f um between %s and %s" $gap [$previous getName] [$inst getName]]
    }
    if {[$box yMin] != [[$previous getBBox] yMin]} {
      fail "partitions [$previous getName] and [$inst getName] are not in one row"
    }
  }
  set previous $inst
}

# Name of the top port that a partition pin belongs to, for the k-th partition from the west
proc top_port {pin k} {
  if {![regexp {^(\w+)\[(\d+)\]$} $pin -> bus index]} {
    return ""
  }
  set width [expr {$bus eq "eg_data" ? 1024 : 16}]
  return "$bus\[[expr {$k * $width + $index}]\]"
}

# South pins: every egress and credit pin straight below its partition pin, in port order
set south 0
foreach inst $partitions k {0 1 2 3} {
  if {$inst eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(\w+)\[} $pin -> bus] || $bus ni $port_pins} {
      continue
    }
    set bterm [$block findBTerm [top_port $pin $k]]
    if {$bterm eq "NULL"} {
      fail "no top port for [$inst getName]/$pin"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set target [$iterm getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) - ([$target xMin] + [$target xMax])) / 2}]]
    if {[$box yMin] != [$die yMin] || $offset > 0.05} {
      fail [format "%s is not straight below %s/%s (%.3f um off)" [$bterm getName] [$inst getName] $pin $offset]
    }
    incr south
  }
}
puts "top_check_floorplan: $south egress and credit pins below their partition pins"

# North pins: ingress bus, register port, scan and the clocks; clk at the centre
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getName] ne $pin_layer} {
    fail "pin $name is on [$layer getName], not $pin_layer"
  }
  if {[regexp {^(eg_|cr_)} $name]} {
    continue
  }
  if {[$box yMax] != [$die yMax]} {
    fail "pin $name is not on the north edge"
  }
}
set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [expr {abs([um [expr {([$clock xMin] + [$clock xMax]) / 2}]] - $die_width / 2)}]
if {$offset > 1.0} {
  fail [format "clk stands %.2f um from the north centre" $offset]
}

# Memories: R0 or MY, mirrored west of the centre, each pin edge facing a clear gap with a keep-out
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set memories 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $alias_master $buffer_master]} {
    continue
  }
  incr memories
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni $macro_orients} {
    fail "memory [$inst getName] has orientation $orient"
    continue
  }
  set west [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 < $die_width / 2}]
  if {$west != ($orient eq "MY")} {
    fail "memory [$inst getName] in $orient does not face the centre"
  }
  set edge [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set reach [expr {round($pin_gap * $dbu)}]
  set front [expr {$orient eq "MY" ? [list $edge [expr {$edge + $reach}]] : [list [expr {$edge - $reach}] $edge]}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [lindex $front 1] && [$obox xMax] > [lindex $front 0] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      fail "macro [$other getName] stands in the pin gap of [$inst getName]"
    }
  }
  set kept 0
  foreach region $soft {
    if {[$region xMin] <= $edge + 1 && [$region xMax] >= $edge - 1 && [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]} {
      set kept 1
    }
  }
  if {!$kept} {
    fail "memory [$inst getName] has no keep-out at its pin edge"
  }
}
if {$memories != 6} {
  fail "$memories memories, not 6"
}

# Rows: none under a macro or its halo
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo && [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
      fail "row [$row getName] runs under the halo of [$inst getName]"
      break
    }
  }
}

# Layers: supply wires up to M9, and nothing but supply on M8 and M9
set top_signal [lindex [split $signal_layers -] 1]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {!$supply && $layer in {M8 M9}} {
        fail "signal net [$net getName] has a wire on $layer"
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$name has no straps on $layer"
    }
  }
}
if {$top_signal ne "M7"} {
  fail "signals route up to $top_signal, not M7"
}

# Scan: follow each chain from its input port through buffers and inverters
# The next stage of a net is the scan input of a flop, a scan input of a partition, an output port,
# or the AND gate on the scan enable that holds a partition's scan input at 0 outside shift.
set enable_nets [dict create]
set todo [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $todo]} {
  set todo [lassign $todo net]
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
}

# Tell whether a cell is a two-input AND with its other input on the scan enable
proc enable_gate {inst pin} {
  if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [[$other getMTerm] getName] ne $pin && [$other getNet] ne "NULL"
        && [dict exists $::enable_nets [[$other getNet] getName]]} {
      return 1
    }
  }
  return 0
}

proc next_stage {net} {
  set stage {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stage [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stage [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend stage [list block $iterm]
      } elseif {[enable_gate $inst $pin]} {
        lappend stage [list gate $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $stage
}

set on_chain {}
for {set chain 0} {$chain <= $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set end ""
  set gated 0
  while {1} {
    set stage [next_stage $net]
    if {[llength $stage] != 1} {
      set found [lmap item $stage { lindex $item 0 }]
      fail "scan chain $chain forks or stops after $count flops, at net [$net getName] with next stages {$found}"
      break
    }
    lassign [lindex $stage 0] kind object
    if {$kind eq "gate"} {
      incr gated
      foreach out [$object getITerms] {
        if {[$out isOutputSignal]} {
          set net [$out getNet]
        }
      }
      continue
    }
    if {$kind eq "block"} {
      set end "[[$object getInst] getName]/[[$object getMTerm] getName]"
      break
    }
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "flop [$object getName] is on scan chains [dict get $on_chain [$object getName]] and $chain"
      break
    }
    dict set on_chain [$object getName] $chain
    incr count
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "scan chain $chain stops at [$object getName]"
      break
    }
  }
  set expected [expr {$chain < $scan_chains ? "[[lindex $partitions 0] getName]/scan_in\[$chain\]" : "scan_out\[$chain\]"}]
  if {$end ne $expected} {
    fail "scan chain $chain ends at '$end', not at $expected"
  }
  if {$gated != ($chain < $scan_chains)} {
    fail "scan chain $chain passes $gated gates on $scan_enable"
  }
  puts "top_check_floorplan: scan chain $chain has $count top flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  } elseif {[string match DFF* $master]} {
    set synchronizer 0
    foreach pattern $unscanned_flops {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      fail "flop [$inst getName] is not a scan flop"
    }
  }
}
puts "top_check_floorplan: $scan_flops scan flops on [expr {$scan_chains + 1}] chains"

# Utilization, as sign-off counts it: cells, taps and macros over the core
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "top_check_floorplan: placed utilization %.1f%%" [expr {100 * $area / $core_area}]]

if {$failures} {
  puts "top_check_floorplan: $failures failures"
  exit 1
}
puts "top_check_floorplan: PASS"
