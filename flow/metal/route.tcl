# Route of the changed nets with every other net held

source $::env(FLOW_ROOT)/flow/common/setup.tcl

set scripts $::env(FLOW_ROOT)/scripts
set changed_file $build/changed_nets.txt

# Read a list of names, one a line
proc read_list {path} {
  set source [open $path]
  set names {}
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend names $line }
  }
  close $source
  return $names
}

# Run one of the project's scripts, failing the stage with its output
proc run_script {what args} {
  if {[catch {exec python3 {*}$args 2>@1} result]} {
    puts $result
    flow_fail $what
  }
  puts $result
}

# Hold every net that the edits leave alone as a special net, its shapes as special wires
# The router moves neighbours and clock trunks even when their wires are fixed, so only special
# nets keep their shapes exactly. The changed nets lose their old wires, since a tie net's old wire
# still runs to the pins that the edits freed. A changed net with wires above M4 that only gains
# pins is held too, and a branch from one of its segments on M2 to M4 is routed to the new pins.
run_script "the held DEF could not be written" $scripts/metal_hold_def.py --def $build/metal_edit.def \
  --start $::env(METAL_START_DEF) --changed $changed_file --lef $::env(TECH_LEF) --out $build/metal_hold.def \
  --branches $build/branch_nets.txt

# Route the changed nets in a scratch session from the held DEF
# The signal layers stop at M4 so that M5 and above keep their masks. M1 carries only the cells'
# pins, which the router reaches through V1 from M2, as in every other stage of the top.
read_physical
read_def $build/metal_hold.def
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $reports/metal_route.congestion.rpt
set drc_report $reports/metal_route.drc.rpt
file delete -force $drc_report

# Route on M2 to M4 only, with the router's own options from its hook
set ::metal_route_options {}
flow_hook metal_route_options
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M4 {*}$::metal_route_options
if {[llength [$block getInsts]] != $cell_count} { flow_fail "the router added cells" }

# Every net to route with two pins or more must have a wire, and the router's report no violation
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  incr routed
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} { flow_fail "[llength $unrouted] changed nets left unrouted: [join $unrouted {, }]" }

# Read the router's violations, each with the nets that it names
# A branch and its own net are one net once spliced, and the branch's tap is a copy of one of the
# net's segments, so a violation between the two, or of the net alone, is not counted here. The
# final stage checks the spliced layout whole.
if {![file exists $drc_report]} { flow_fail "the router wrote no violation report $drc_report" }
set source [open $drc_report]
set lines [split [read $source] \n]
close $source
set branched [lmap line [read_list $build/branch_nets.txt] { lindex $line 0 }]
set violations {}
foreach line $lines {
  if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
    lappend violations [list $kind {}]
  } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources] && [llength $violations]} {
    set nets {}
    foreach source_name $sources {
      if {[string match net:* $source_name]} { lappend nets [regsub {__branch$} [string range $source_name 4 end] {}] }
    }
    lset violations end 1 [lsort -unique $nets]
  } elseif {[string trim $line] ne "" && ![regexp {^\s+bbox} $line]} {
    flow_fail "unparsed line in $drc_report: $line"
  }
}
set counted 0
foreach violation $violations {
  lassign $violation kind nets
  if {!([llength $nets] == 1 && [lindex $nets 0] in $branched)} { incr counted }
}
puts "flow: metal_route $routed nets and branches routed, $counted violations\
  ([expr {[llength $violations] - $counted}] more between a branch and its own net)"
if {$counted} { flow_fail "$counted routing violations on the changed nets, see $drc_report" }
write_def $build/metal_scratch.def

# Splice the new wires into the edited DEF, and hold the result to the start above M4
run_script "the new wires could not be spliced" $scripts/metal_splice_def.py --edited $build/metal_edit.def \
  --routed $build/metal_scratch.def --changed $changed_file --branches $build/branch_nets.txt \
  --lef $::env(TECH_LEF) --out $build/metal_route.def
run_script "the route changed more than the changed nets on M1 to M4" $scripts/def_digest.py \
  --lef $::env(TECH_LEF) $build/metal_route.def --check $::env(METAL_DIGEST) \
  --allow connections --allow {layer M[1-4]} --allow {via V[1-3]}

# Drop the scratch design, and save the spliced layout with the marks that the DEF does not carry
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $build/metal_route.def
set block [ord::get_db_block]
set source [open $build/marks.txt]
while {[gets $source line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { flow_fail "marked $kind $name is not in the spliced layout" }
  $object setDoNotTouch 1
}
close $source
write_db $build/metal_route.odb

# Extract the saved layout, which fails on an open or a short of any net
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "flow: done route"
