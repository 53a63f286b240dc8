# ECO steps on a routed database

# Record every instance's master and place
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Hold every cell that the repair left alone, so that legalization moves only new and resized cells
proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# Remove the wires of every signal net on a new, resized or moved cell, so that the router redoes them
proc unroute_changed {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $nets]
}

# Legalize the new cells, reroute what they touch and fill the rows again
proc finish_eco {before} {
    global build top_layer
    set locked [lock_unchanged $before]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    set count [unroute_changed $before]
    log_step "rerouting $count nets"
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/reports/$::env(STAGE)_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
    set antenna_nets [check_antennas]
    log_step "antenna nets after the ECO: $antenna_nets"
}

# Report worst slack into a file
proc report_eco_slack {file title} {
    set out [open $file a]
    puts $out [format "%s %s setup %.3f hold %.3f" $title $::corner [worst_slack -max] [worst_slack -min]]
    close $out
}

# Worst slack of a check
proc eco_worst {check} {
    return [expr {$check eq "setup" ? [worst_slack -max] : [worst_slack -min]}]
}

# Pins over their slew or capacitance limit
proc eco_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# One ECO round in one mode at one corner, as sign-off times them
# The port budgets count from the mean clock arrival at the port registers, which a session with
# several corners takes from one corner for all, so each round loads a single corner.
proc run_eco {sdc check margin} {
    global build
    read_db $::env(INPUT_DB)
    apply_tool_settings
    set ::top_layer [dict get {eom_channel Metal5 shaula_eom TopMetal1} $::design]
    set reports $build/reports
    file mkdir $reports
    set stage $::env(STAGE)
    set summary $reports/${stage}_wns.txt
    file delete $summary

    # Time the routed wires
    # The wires are read ahead of the constraints, because the port budgets take the mean clock
    # arrival at the port registers when the constraints are read.
    log_step "extraction"
    read_routed_parasitics $build/${stage}.spef $::corner
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    report_eco_slack $summary "routed"
    report_checks -path_delay [dict get {setup max hold min} $check] -group_path_count 5 -digits 3 > $reports/${stage}_before_paths.txt
    log_step "before the ECO: [join [split [exec cat $summary] \n] {, }]"

    # Repair on the extracted wires, with new and changed nets timed on global routes
    # The round is a trial, taken back whole if the extracted result is worse than where it started:
    # more pins over their limits, or less slack without fewer such pins or below zero. Rerouting in
    # the crowded hub of the top has turned a 0.07 ns miss into 1.3 ns.
    set routed_worst [eco_worst $check]
    set routed_violations [eco_violations]
    set before [placement_snapshot]
    begin_trial
    remove_fillers
    global_route -start_incremental
    if {[info exists ::eco_extra_steps]} { {*}$::eco_extra_steps }

    # Repair only below the margin
    # Repair on global routes finds work that the extracted wires do not show, and its buffers on a
    # threshold output would cost that output's functional setup.
    set worst [eco_worst $check]
    set repair_args [expr {[info exists ::eco_repair_args] ? $::eco_repair_args : {}}]
    if {$worst < $margin} {
        log_step [format "%s repair from %.3f ns" $check $worst]
        repair_timing -$check -${check}_margin $margin {*}$repair_args
    } else {
        log_step [format "no %s repair: worst slack %.3f ns" $check $worst]
    }
    finish_eco $before

    # Time the result on a fresh extraction, and keep it only if it gained
    log_step "extraction after the ECO"
    read_routed_parasitics $build/${stage}_after.spef $::corner
    set after [eco_worst $check]
    set violations [eco_violations]
    set lost [expr {$after < $routed_worst && ($violations >= $routed_violations || $after < 0)}]
    if {$violations > $routed_violations || $lost} {
        log_step [format "ECO took %s from %.3f to %.3f ns and limit violations from %d to %d, taken back" \
            $check $routed_worst $after $routed_violations $violations]
        end_trial -undo
    } else {
        log_step "limit violations from $routed_violations to $violations"
        end_trial -keep
    }
    report_eco_slack $summary "after ECO"
    report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_hold_paths.txt
    log_step "ECO: [join [split [exec cat $summary] \n] {, }]"

    log_step "writing $::env(OUTPUT_DB)"
    write_db $::env(OUTPUT_DB)
}
