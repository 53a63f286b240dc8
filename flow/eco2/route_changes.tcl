# Route changes since the start

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match spare_* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

# Compare the routed layout with the start, write the summary and the list of rerouted nets, and fail
# on a router violation, an unrouted net, an antenna net or a start cell that moved, changed or went
proc report_route_changes {prefix method tie_nets violations antenna_nets} {
    set block [ord::get_db_block]
    set reports $::build/reports

    # Count signal nets with two pins or more and no wire
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [llength [concat [$net getITerms] [$net getBTerms]]]
        if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }

    # List the nets whose wire differs from the start, clock nets apart
    set rerouted {}
    set clock_rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $::start_nets $name] && [lindex [dict get $::start_nets $name] 1] eq [wire_signature $net]} continue
        lappend rerouted $name
        if {[is_clock_net $net]} { lappend clock_rerouted $name }
    }
    set neighbours [lsearch -all -inline -not $rerouted spare_*]
    set file [open $reports/${prefix}_rerouted.txt w]
    foreach name $rerouted {
        puts $file [list $name [expr {$name in $clock_rerouted ? "clock" : ([string match spare_* $name] ? "tie" : "neighbour")}]]
    }
    close $file

    lassign [layout_changes] changes lists
    set summary [open $reports/${prefix}.txt w]
    puts $summary "route $method"
    puts $summary "tie nets $tie_nets"
    dict for {key value} $changes {
        puts $summary "[string map {_ { }} $key] $value"
    }
    puts $summary "neighbour nets rerouted [llength $neighbours]"
    puts $summary "clock nets rerouted [llength $clock_rerouted]"
    puts $summary "router violations $violations"
    puts $summary "unrouted nets [llength $unrouted]"
    puts $summary "antenna nets $antenna_nets"
    close $summary
    log_step "$prefix: [join [split [string trim [exec cat $reports/${prefix}.txt]] \n] {, }]"
    foreach name $neighbours { log_step "rerouted [expr {$name in $clock_rerouted ? "clock" : "neighbour"}] net: $name" }

    if {$violations} { error "$violations router violations" }
    if {[llength $unrouted]} { error "[llength $unrouted] unrouted nets: [lrange $unrouted 0 9]" }
    if {$antenna_nets} { error "$antenna_nets antenna nets" }
    foreach key {cells_removed cells_moved cells_resized} {
        if {[dict get $changes $key]} { error "[dict get $changes $key] [string map {_ { }} $key] since the start: [lrange [dict get $lists $key] 0 9]" }
    }
}
