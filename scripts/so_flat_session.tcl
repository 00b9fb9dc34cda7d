# Flat timing session across the hierarchy

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "so_flat_session: $name is not set" }
    return $::env($name)
}

proc inputs {name} {
    lmap file [need $name] { file normalize [file join [need SO_ROOT] $file] }
}

proc ps {value} {
    if {$value in {INF -INF ""}} { return $value }
    return [format %.3f [expr {$value * $::unit / 1e-12}]]
}

proc say {text} { puts "so_flat_session: $text" }

proc emit {args} { puts $::out [join $args \t] }

set top [need SO_TOP]
set block [need SO_BLOCK]
set block_clock [need SO_BLOCK_CLOCK]
set mode [need SO_MODE]
set corner [need SO_CORNER]
set result [need SO_OUT]
set out [open $result.part w]
emit session $mode $corner $top $block

# Record the inputs, so that a judge can see whether they changed since
foreach file [concat [inputs SO_NETLISTS] [inputs SO_SPEF_TOP] [inputs SO_SPEF_BLOCK] [inputs SO_SDC]] {
    if {![file isfile $file] || [file size $file] == 0} { error "so_flat_session: no file $file" }
    emit input $file [file size $file] [file mtime $file]
}

# Read the libraries and both levels' netlists
say "reading [llength [need SO_LIBS]] libraries for $corner"
foreach lib [need SO_LIBS] { read_liberty $lib }
set unit [sta::time_ui_sta 1]
emit unit $unit
foreach netlist [inputs SO_NETLISTS] {
    say "reading $netlist"
    read_verilog $netlist
}
link_design $top
set copies [lsort [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]]
if {![llength $copies]} { error "so_flat_session: $top has no instance of $block" }
emit copies {*}$copies

# Read the top's parasitics, then the partition's under each copy
proc read_parasitics {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider ne "/"} { sta::set_path_divider $divider }
    read_spef {*}$args $file
    if {$divider ne "/"} { sta::set_path_divider / }
}
say "reading [inputs SO_SPEF_TOP]"
read_parasitics [inputs SO_SPEF_TOP]
foreach copy $copies {
    say "reading [inputs SO_SPEF_BLOCK] under $copy"
    read_parasitics [inputs SO_SPEF_BLOCK] -path $copy
}

# Count drivers with loads but no parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded {}
set section ""
foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (\w+)} $name -> section] || $name eq "" || $section ne "unannotated"} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [lmap port [get_ports -quiet $name] { sta::get_port_pin $port }] }
    if {![llength $pin]} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} { lappend loaded $name }
}
regexp {Found (\d+) partially} $text -> partial
emit annotation [llength $loaded] [expr {[info exists partial] ? $partial : "?"}] {*}[lrange $loaded 0 9]

# Source the constraints as sign-off does, noting clock-path slew limits
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [need SO_ROLE]] {
    set ::$name $value
    set ::env($name) $value
}
rename set_max_transition so_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        foreach clock [get_clocks -quiet [lindex $words 1]] { emit clock_limit [get_name $clock] [ps [lindex $words 0]] }
    }
    uplevel 1 [list so_set_max_transition {*}$args]
}
set here [pwd]
cd [need SO_ROOT]
foreach sdc [need SO_SDC] {
    say "sourcing $sdc"
    source $sdc
}
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation

# Report the worst slacks
say "timing $mode at $corner"
foreach {check delay} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 6]
    if {![regexp {worst slack \w+ (\S+)} $text -> slack]} { error "so_flat_session: no worst slack in '$text'" }
    set ends [find_timing_paths -path_delay $delay -group_path_count 1]
    set endpoint [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] endpoint]] : "none"}]
    emit slack $check [ps $slack] $endpoint
}

# Report each level's worst register slack
set worst {}
foreach pin [all_registers -data_pins] {
    set region [lindex [split [get_full_name $pin] /] 0]
    if {$region ni $copies} { set region $top }
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {$slack in {INF -INF}} continue
        if {![dict exists $worst $region $check] || $slack < [dict get $worst $region $check]} { dict set worst $region $check $slack }
    }
}
dict for {region checks} $worst {
    emit region $region {*}[concat {*}[lmap {check slack} $checks { list $check [ps $slack] }]]
}

# Report clock arrivals at the ports, the partition roots and the registers
foreach port [get_ports -quiet [lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }]] {
    set pin [sta::get_port_pin $port]
    emit port [get_full_name $port] [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]
}
foreach copy $copies {
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/$block_clock] -filter "direction == input"] {
        if {[$pin is_hierarchical]} continue
        emit root $copy [get_full_name $pin] [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]
    }
}
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }

# Report clock-network slews and find the remaining sinks
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $pin]
    emit clock_pin $name [join $clocks ,] [ps [get_property $pin slew_max]]
    if {[get_property $pin direction] ne "input"} continue
    set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
    if {![llength [lmap output $outputs { if {[sta::is_clock $output]} { set output } else continue }]]} { dict set sinks $name $pin }
}
dict for {name pin} $sinks {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    emit sink $name [get_property [$pin instance] ref_name] [join $clocks ,] \
        [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]
}

emit end
close $out
file rename -force $result.part $result
say "wrote $result"
