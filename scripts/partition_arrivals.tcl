# Partition input and output arrivals in the flat design

source [file join [file dirname [file normalize [info script]]] so_flat_session.tcl]

# Mean clock arrival at each copy's registers, midway between early and late and without the
# memories, as the partition's own budgets count from it
set result [need ARRIVALS_OUT]
set report [open $result.part w]
puts $report [join {copy group direction pins mean_clock_ps arrival_ps budget_ps} \t]
set late [expr {$corner ne "FF"}]
set property [expr {$late ? "arrival_max" : "arrival_min"}]

foreach copy $copies {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {![string match $copy/* [get_full_name $pin]]} continue
        if {[get_property [$pin instance] is_macro]} continue
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        incr count
    }
    if {!$count} { error "partition_arrivals: no registers in $copy" }
    set mean [expr {$total / $count}]

    # Each group's latest (SS) or earliest (FF) data arrival at the partition's own pins. The scan
    # pins are read in mode shift only, where the chains shift, since no flop takes them in mode func.
    set groups(func) {
        rst_n      input  rst_n
        write_bus  input  wr_*
        disable    input  pt_disable*
        returns    output pt_ret_*
        credits    input  cr_return*
        egress     output eg_*
    }
    # Each scan pin is a group of its own, since each chain end of the top drives one.
    set groups(shift) {}
    foreach {direction pattern} {input scan_in* output scan_out*} {
        foreach pin [lsort -dictionary [lmap pin [get_pins -quiet $copy/$pattern] { get_name $pin }]] {
            lappend groups(shift) $pin $direction [string map {[ \\[ ] \\]} $pin]
        }
    }
    if {![info exists groups($mode)]} { error "partition_arrivals: no pin groups for mode $mode" }
    foreach {group direction pattern} $groups($mode) {
        set pins [get_pins -quiet $copy/$pattern]
        if {![llength $pins]} { error "partition_arrivals: no pins $copy/$pattern" }
        set worst ""
        foreach pin $pins {
            foreach edge {rise fall} {
                set value [get_property $pin ${property}_$edge]
                if {$value in {INF -INF ""}} continue
                if {$worst eq "" || ($late && $value > $worst) || (!$late && $value < $worst)} { set worst $value }
            }
        }
        if {$worst eq ""} { error "partition_arrivals: no arrival at $copy/$pattern" }
        puts $report [join [list $copy $group $direction [llength $pins] [ps $mean] [ps $worst] [ps [expr {$worst - $mean}]]] \t]
    }
}
close $report
file rename -force $result.part $result
say "wrote $result"
