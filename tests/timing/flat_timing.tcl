# Flat clock timing of both levels

source $::env(FLOW_DIR)/common/setup.tcl
set report_path $::env(FLAT_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "corner name=$corner"

set mode $::env(FLAT_MODE)
puts $report "mode name=$mode"
source tests/timing/flat_load.tcl

# Set unused spares aside, since a spare flop's clock is tied low
source tests/timing/spares.tcl
set spares [unused_spares]
puts $report [spare_line $spares]
log_step "[dict size $spares] unused spares set aside"

# Count the top's port budgets from the register nearest the mean arrival of the top's own registers
# The constraints take their reference from the level's registers. The top's sign-off and its hand-off
# constraints see each channel as an abstract, so their reference is a top register, while here the
# channels' registers would join the mean and move the reference by their later trees. A copy of the
# constraints calls this procedure in place of at_mean_arrival.
proc top_mean_arrival {clock} {
    set_propagated_clock [all_clocks]
    set entries {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match u_channel* [get_full_name $pin]]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set drives_clock 1 }
        }
        if {$drives_clock} continue
        set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        lappend entries [list $pin $middle]
    }
    if {![llength $entries]} {
        puts $::report "reference clock=$clock register=none registers=0 mean=0.000"
        return [list -clock $clock]
    }
    set total 0.0
    foreach entry $entries { set total [expr {$total + [lindex $entry 1]}] }
    set mean [expr {$total / [llength $entries]}]
    set ranked [lsort -real -index 0 [lmap entry $entries {
        list [expr {abs([lindex $entry 1] - $mean)}] [get_full_name [lindex $entry 0]] [lindex $entry 0]
    }]]
    lassign [lindex $ranked 0] offset name pin
    puts $::report [format "reference clock=%s register=%s registers=%d mean=%.3f" $clock $name [llength $entries] $mean]
    log_step [format "%s port budgets count from %s, %.3f ns from the mean %.3f ns of %d top registers" \
        $clock $name $offset $mean [llength $entries]]
    return [list -clock $clock -reference_pin $pin]
}

# Write the copy of the top's constraints that counts from the top's own registers
set top_sdc [file join [file dirname $report_path] [file rootname [file tail $::env(TOP_SDC)]]_$corner.sdc]
set source_file [open $::env(TOP_SDC)]
set constraints [read $source_file]
close $source_file
if {![regsub -all {\mat_mean_arrival\M} $constraints top_mean_arrival constraints]} {
    error "$::env(TOP_SDC) takes no reference from at_mean_arrival"
}
set copy_file [open $top_sdc w]
puts -nonewline $copy_file $constraints
close $copy_file

# Constrain the mode with the trees propagated, and each channel's crossings inside it
set ::clock_tree_built 1
read_sdc $top_sdc
read_sdc $::env(FLAT_SDC)
puts $report "input kind=sdc path=$::env(TOP_SDC)"
puts $report "input kind=sdc path=$top_sdc"
puts $report "input kind=sdc path=$::env(FLAT_SDC)"
if {$mode eq "func"} {
    apply_channel_crossings $::env(CHANNEL_CROSSINGS) cclk {rxclk0 rxclk1 rxclk2 rxclk3}
} else {
    apply_channel_crossings $::env(CHANNEL_CROSSINGS) sclk {sclk sclk sclk sclk}
}
log_step "timing the flat design in $mode mode"
report_worst_slack -max -digits 3

lassign [count_unannotated] unannotated loaded
puts $report "annotation unannotated=$unannotated loaded=$loaded"

# Latency of the active edge at a clock pin
# The earlier of the rise and fall arrivals is the one that the source's rising edge causes, so an
# inverted clock pin counts the same as a direct one.
proc edge_arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no $side arrival at [get_full_name $pin]"
    }
    return [expr {min($rise, $fall)}]
}

proc partition_of {pin} {
    if {[regexp {^(u_channel[0-9]+)/} [get_full_name $pin] -> instance]} { return $instance }
    return top
}

# Sort the clock pins of each clock by kind and partition
set register_count 0
set clocked_count 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    set cell [get_cells -of_objects $pin]
    if {[dict exists $spares [get_full_name $cell]]} continue
    set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "sram" : "register"}]
    if {$kind eq "register"} { incr register_count }
    if {![llength $clocks]} {
        if {$kind eq "register"} { lappend unclocked [get_full_name $cell] }
        continue
    }
    if {$kind eq "register"} { incr clocked_count }
    foreach clock $clocks {
        set name [get_name $clock]
        set late [edge_arrival $pin max]
        set early [edge_arrival $pin min]
        lappend groups($kind,$name,[partition_of $pin]) [list [get_full_name $pin] $late $early]
    }
}
puts $report "registers total=$register_count clocked=$clocked_count unclocked=[expr {$register_count - $clocked_count}]"
foreach name [lsort -unique $unclocked] { puts $report "unclocked register=$name" }
log_step "$register_count register clock pins, [expr {$register_count - $clocked_count}] without a clock"

# Insertion and spread of a group of clock pins, late and early
proc latency_line {clock group entries} {
    set late [lsort -real -index 1 $entries]
    set early [lsort -real -index 2 $entries]
    set late_min [lindex $late 0 1]
    set late_max [lindex $late end 1]
    set early_min [lindex $early 0 2]
    set early_max [lindex $early end 2]
    return [format "latency clock=%s group=%s registers=%d late_min=%.3f late_max=%.3f late_skew=%.3f early_min=%.3f early_max=%.3f early_skew=%.3f earliest=%s latest=%s" \
        $clock $group [llength $entries] $late_min $late_max [expr {$late_max - $late_min}] \
        $early_min $early_max [expr {$early_max - $early_min}] [lindex $late 0 0] [lindex $late end 0]]
}

proc mean_late {entries} {
    set total 0.0
    foreach entry $entries { set total [expr {$total + [lindex $entry 1]}] }
    return [expr {$total / [llength $entries]}]
}

# List the clocks and partitions found for one kind of clock pin
proc group_keys {kind {clock *}} {
    set keys {}
    foreach key [array names ::groups $kind,$clock,*] {
        lappend keys [lrange [split $key ,] 1 2]
    }
    return [lsort -unique $keys]
}

# Report register latency per clock, over the whole design and per partition
set register_clocks [lsort -unique [lmap key [group_keys register] { lindex $key 0 }]]
foreach clock $register_clocks {
    set everything {}
    set channel_entries {}
    set lines {}
    foreach key [group_keys register $clock] {
        set partition [lindex $key 1]
        set entries $groups(register,$clock,$partition)
        lappend everything {*}$entries
        if {$partition ne "top"} { lappend channel_entries {*}$entries }
        lappend lines [latency_line $clock $partition $entries]
    }
    puts $report [latency_line $clock all $everything]
    if {[llength $channel_entries] && [info exists groups(register,$clock,top)]} {
        puts $report [latency_line $clock channels $channel_entries]
    }
    puts $report [join $lines "\n"]
    set sorted [lsort -real -index 1 $everything]
    log_step [format "%s: %d registers, late latency %.3f to %.3f ns" $clock [llength $everything] \
        [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# Report each SRAM group's lead on the mean register arrival of its clock in its partition
# A positive offset means the SRAM pins are clocked ahead of the registers.
foreach key [group_keys sram] {
    lassign $key clock partition
    set entries $groups(sram,$clock,$partition)
    set everything {}
    foreach register_key [group_keys register $clock] {
        lappend everything {*}$groups(register,$clock,[lindex $register_key 1])
    }
    if {![info exists groups(register,$clock,$partition)]} { error "no $clock registers in $partition beside its SRAMs" }
    set mean [mean_late $groups(register,$clock,$partition)]
    set flat_mean [mean_late $everything]
    set sorted [lsort -real -index 1 $entries]
    set first [lindex $sorted 0 1]
    set last [lindex $sorted end 1]
    puts $report [format "sram clock=%s group=%s pins=%d arrival_min=%.3f arrival_max=%.3f register_mean=%.3f offset_min=%.3f offset_max=%.3f flat_mean=%.3f flat_offset_min=%.3f flat_offset_max=%.3f" \
        $clock $partition [llength $entries] $first $last $mean [expr {$mean - $last}] [expr {$mean - $first}] \
        $flat_mean [expr {$flat_mean - $last}] [expr {$flat_mean - $first}]]
    log_step [format "%s SRAMs in %s lead their registers by %.3f to %.3f ns" $clock $partition [expr {$mean - $last}] [expr {$mean - $first}]]
}

# Report the sclk arrival at the registers on port paths in shift mode, over both levels
# Only the flat design holds every tree that sclk drives, and the trees must land within 0.8 ns.
if {$mode eq "shift"} {
    set port_registers {}
    foreach port [get_ports {scan_out[*] res_valid res_data[*] prdata[*] pready pslverr rx*_threshold[*]}] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] { lappend port_registers [get_cells -of_objects $pin] }
    }
    foreach port [get_ports {scan_in[*] res_ready psel penable pwrite paddr[*] pwdata[*] rx*_samples[*] rx*_dwell}] {
        foreach pin [get_fanout -from $port -endpoints_only -flat] { lappend port_registers [get_cells -of_objects $pin] }
    }
    set entries {}
    foreach cell [lsort -unique $port_registers] {
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock] || ![llength [get_property $pin clocks]]} continue
            lappend entries [list [get_full_name $pin] [edge_arrival $pin max] [edge_arrival $pin min]]
        }
    }
    set top_entries [lsearch -all -inline -not -glob -index 0 $entries u_channel*]
    set channel_entries [lsearch -all -inline -glob -index 0 $entries u_channel*]
    puts $report [string map {latency ports} [latency_line sclk all $entries]]
    puts $report [string map {latency ports} [latency_line sclk top $top_entries]]
    puts $report [string map {latency ports} [latency_line sclk channels $channel_entries]]
    log_step [format "sclk reaches %d registers on port paths from %.3f to %.3f ns" [llength $entries] \
        [lindex [lsort -real -index 1 $entries] 0 1] [lindex [lsort -real -index 1 $entries] end 1]]
}

# Report the worst setup and hold slack, over all paths and within each clock
set paths_file [file rootname $report_path]_paths.txt
set paths [open $paths_file w]
proc slack_line {kind delay scope args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "slack kind=$kind scope=$scope paths=0" }
    set end [lindex $ends 0]
    set failing [find_timing_paths -path_delay $delay {*}$args -slack_max -0.0005 -group_path_count 100000 -endpoint_path_count 1]
    return [format "slack kind=%s scope=%s paths=1 worst=%.3f failing=%d start=%s end=%s" $kind $scope \
        [get_property $end slack] [llength $failing] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
foreach {kind delay} {setup max hold min} {
    puts $report [slack_line $kind $delay all]
    foreach end [find_timing_paths -path_delay $delay -slack_max -0.0005 -group_path_count 100000 -endpoint_path_count 1] {
        puts $report [format "miss kind=%s slack=%.3f start=%s end=%s" $kind [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    foreach clock $register_clocks {
        puts $report [slack_line $kind $delay $clock -from [get_clocks $clock] -to [get_clocks $clock]]
    }
    with_output_to_variable text { report_checks -path_delay $delay -group_path_count 5 -digits 3 }
    puts $paths $text
}
close $paths
close $report
log_step "wrote $report_path and $paths_file"
