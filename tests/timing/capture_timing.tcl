# Scan capture timing of each domain across both levels

source $::env(FLOW_DIR)/common/setup.tcl
set report_path $::env(CAPTURE_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "corner name=$corner"
source tests/timing/flat_load.tcl
lassign [count_unannotated] unannotated loaded
puts $report "annotation unannotated=$unannotated loaded=$loaded"

# Set unused spares aside, since a spare flop's clock is tied low and belongs to no domain
source tests/timing/spares.tcl
set spares [unused_spares]
puts $report [spare_line $spares]
log_step "[dict size $spares] unused spares set aside"

# Map every clock pin to its functional clock, which names its domain
# The map comes from the functional trees, so it does not rest on the test gates that are checked.
log_step "mapping the clock pins to their functional domains"
set functional_clocks {cclk 6.4 pclk 20.0 rxclk0 6.4 rxclk1 6.4 rxclk2 6.4 rxclk3 6.4}
foreach {name period} $functional_clocks {
    create_clock -name $name -period $period [get_ports $name]
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $spares [get_full_name [get_cells -of_objects $pin]]]} { lappend clock_pins $pin }
}
foreach pin $clock_pins {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $pin]
    set domain($name) [expr {[llength $names] == 1 ? [lindex $names 0] : "none"}]
    incr domain_count($domain($name))
}
foreach name [lsort [array names domain_count]] {
    puts $report "domain clock=$name pins=$domain_count($name)"
}
set unmapped {}
foreach name [lsort [array names domain]] {
    if {$domain($name) eq "none"} { lappend unmapped $name }
}
foreach name [lrange $unmapped 0 19] { puts $report "unmapped pin=$name" }
delete_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]

# Name a pin or port for the report
proc source_name {objects} {
    return [join [lmap object $objects { get_full_name $object }] ,]
}

# Time each enable with the clock at its own gate's output, or where the run names it
set gates {0 u_cclk_scan_gate.u_cell 1 u_pclk_scan_gate.u_cell}
foreach index {0 1 2 3} { lappend gates [expr {$index + 2}] u_channel$index/u_rxclk_scan_gate.u_cell }
set domains {0 cclk 1 pclk 2 rxclk0 3 rxclk1 4 rxclk2 5 rxclk3}
set listed 20
foreach capture_enable $::env(CAPTURE_ENABLES) {
    set expected [dict get $domains $capture_enable]
    if {[info exists ::env(CAPTURE_SOURCE)]} {
        set capture_source [get_ports -quiet $::env(CAPTURE_SOURCE)]
        if {$capture_source eq ""} { set capture_source [get_pins $::env(CAPTURE_SOURCE)] }
    } else {
        set capture_source [get_pins [dict get $gates $capture_enable]/GCLK]
    }
    set capture_bits [expr {[info exists ::env(CAPTURE_BITS)] ? $::env(CAPTURE_BITS) : $capture_enable}]
    log_step "enable $capture_enable ($expected domain), bits {$capture_bits} high, clock at [source_name $capture_source]"
    read_sdc $::env(CAPTURE_SDC)

    # Sort the clocked pins by domain
    set clocked 0
    set inside 0
    set outside {}
    set missing {}
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        set names [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {"capture" in $names} {
            incr clocked
            if {$domain($name) eq $expected} { incr inside } else { lappend outside [list $name $domain($name)] }
        } elseif {$domain($name) eq $expected} {
            lappend missing $name
        }
    }
    puts $report [format "capture enable=%d domain=%s bits=%s source=%s clocked=%d inside=%d outside=%d missing=%d" \
        $capture_enable $expected [join $capture_bits ,] [source_name $capture_source] $clocked $inside \
        [llength $outside] [llength $missing]]
    foreach entry [lrange $outside 0 [expr {$listed - 1}]] {
        puts $report "outside enable=$capture_enable pin=[lindex $entry 0] domain=[lindex $entry 1]"
    }
    foreach name [lrange $missing 0 [expr {$listed - 1}]] {
        puts $report "missing enable=$capture_enable pin=$name"
    }

    # Worst setup and hold, and every failing endpoint
    foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts $report "slack enable=$capture_enable kind=$kind paths=0"
            continue
        }
        set end [lindex $ends 0]
        set failing [find_timing_paths -path_delay $delay -slack_max -0.0005 -group_path_count 100000 -endpoint_path_count 1]
        puts $report [format "slack enable=%d kind=%s paths=1 worst=%.3f failing=%d start=%s end=%s" $capture_enable $kind \
            [get_property $end slack] [llength $failing] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        foreach path [lrange $failing 0 [expr {$listed - 1}]] {
            puts $report [format "miss enable=%d kind=%s slack=%.3f start=%s end=%s" $capture_enable $kind \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    log_step "enable $capture_enable: $clocked clock pins clocked, [llength $outside] outside $expected, [llength $missing] of $expected left out"
    delete_clock [get_clocks capture]
}
puts $report "end enables=[llength $::env(CAPTURE_ENABLES)]"
close $report
log_step "wrote $report_path"
