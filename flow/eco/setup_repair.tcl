# Setup repair of the ECO's paths

set ::env(CORNER) [expr {[info exists ::env(PASS_CORNER)] ? $::env(PASS_CORNER) : "slow"}]
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl
source $::env(FLOW_DIR)/eco/start_layout.tcl

# Name new cells and nets after the ECO
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]

# Slack that every path through a changed net must keep at the slow corner in functional mode, on the
# trial route, and the tries of the repair: the margin that it aims for, which covers the few tens of
# ps by which placement estimates of the new nets differ from their routes, and the percent of area
# that 1 % of the period is worth. Every cell counts against the ECO's size goal, so the first try
# keeps the tool's default price of 1.2, and the later ones let the repair spend more cells.
set setup_target 0.08
set setup_tries {{0.12 1.2} {0.12 20} {0.18 30}}
set report_slack 0.3
set top_layer [dict get {eom_channel Metal5 shaula_eom TopMetal1} $design]

# Route as the route stage does
proc set_route_layers {} {
    global top_layer
    set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# Names of the signal nets whose pins changed since the start, or that reach a new or moved cell
proc changed_nets {} {
    set names {}
    foreach net [concat [nets_with_new_pins] [nets_on_changed_cells]] {
        dict set names [$net getName] 1
    }
    return $names
}

# Route the changed nets again, globally and in detail, and return the router's violations
proc trial_route {changed drc_report} {
    global top_layer
    set block [ord::get_db_block]
    set_route_layers
    global_route -start_incremental
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer
    return [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}

# Late paths under a slack, one for each endpoint, each with the names of its nets and whether one of
# them changed
proc late_paths {slack changed} {
    set result {}
    foreach path [find_timing_paths -path_delay max -slack_max $slack -group_path_count 100000 -endpoint_path_count 1] {
        set nets {}
        set crosses 0
        foreach point [get_property $path points] {
            set pin [sta::sta_to_db_pin [get_property $point pin]]
            if {![string match *ITerm* $pin]} continue
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            dict set nets [$net getName] 1
            if {[dict exists $changed [$net getName]]} { set crosses 1 }
        }
        lappend result [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $crosses [dict keys $nets]]
    }
    return $result
}

# Timing pass: one database, one corner and one set of constraints in a session of its own
# The changed nets get a trial route with the route stage's settings, and every net is extracted
# afresh, as the final stage does.
if {[info exists ::env(SETUP_PASS)]} {
    set pass_out $::env(SETUP_PASS)
    read_db $::env(PASS_DB)
    apply_tool_settings
    read_start_layout $::env(START_LAYOUT)
    set changed [changed_nets]
    set drc [trial_route $changed [file rootname $pass_out]_drc.rpt]
    log_step "trial route of [dict size $changed] changed nets, $drc violations"

    # Read the constraints between two reads of the wires, as sign-off's timing does
    set spef [file rootname $pass_out].spef
    read_routed_parasitics $spef $corner
    set ::clock_tree_built 1
    read_sdc $::env(PASS_SDC)
    read_spef [file rootname $spef]_$corner.spef
    file delete $spef

    # Record the worst slack of the level, of the paths through changed nets and of the others
    set eco_worst none
    set other_worst none
    set paths [late_paths $report_slack $changed]
    foreach path $paths {
        lassign $path end slack crosses
        set kind [expr {$crosses ? "eco_worst" : "other_worst"}]
        if {[set $kind] eq "none" || $slack < [set $kind]} { set $kind $slack }
    }
    set out [open $pass_out w]
    puts $out [format "design\t%.4f\t%.4f\t%d" [worst_slack -max] [worst_slack -min] [eco_violations]]
    puts $out "route\t[dict size $changed]\t$drc"
    puts $out "worst\t$eco_worst\t$other_worst"
    foreach path $paths {
        lassign $path end slack crosses
        puts $out [format "end\t%s\t%.4f\t%d" $end $slack $crosses]
    }
    close $out
    report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > [file rootname $pass_out]_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > [file rootname $pass_out]_hold_paths.txt

    # Keep the extraction for the repair where asked
    if {[info exists ::env(PASS_KEEP_SPEF)]} {
        file rename -force [file rootname $spef]_$corner.spef $::env(PASS_KEEP_SPEF)
    } else {
        file delete [file rootname $spef]_$corner.spef
    }
    log_step "pass done: $pass_out"
    exit
}

# Stage
set script [file normalize [info script]]
set work [file join [file dirname $::env(OUTPUT_DB)] setup_repair]
file mkdir $work
foreach file [list $::env(INPUT_DB) $::env(START_LAYOUT) $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
    if {![file readable $file]} { error "cannot read $file" }
}

# Time one database in a session of its own, and read back its figures
# A failed session stops the stage, with the end of its log.
proc time_pass {name db corner sdc {keep_spef {}}} {
    global work script
    set out $work/$name.tsv
    file delete $out
    set ::env(SETUP_PASS) $out
    set ::env(PASS_DB) $db
    set ::env(PASS_SDC) $sdc
    set ::env(PASS_CORNER) $corner
    if {$keep_spef ne ""} { set ::env(PASS_KEEP_SPEF) $keep_spef }
    set failed [catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads [ord::thread_count] $script \
        > $work/$name.log 2>@1} message]
    unset ::env(SETUP_PASS) ::env(PASS_DB) ::env(PASS_SDC) ::env(PASS_CORNER)
    unset -nocomplain ::env(PASS_KEEP_SPEF)
    if {$failed || ![file exists $out]} {
        error "timing pass $name failed: $message\n[exec tail -5 $work/$name.log]"
    }
    set result [dict create ends {}]
    set file [open $out]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            design { dict set result setup [lindex $fields 1]; dict set result hold [lindex $fields 2]; dict set result limits [lindex $fields 3] }
            route { dict set result changed [lindex $fields 1]; dict set result drc [lindex $fields 2] }
            worst { dict set result eco [lindex $fields 1]; dict set result other [lindex $fields 2] }
            end { dict set result ends [lindex $fields 1] [lrange $fields 2 3] }
            default { error "$out: cannot read '$line'" }
        }
    }
    close $file
    foreach key {setup hold limits drc eco other} {
        if {![dict exists $result $key]} { error "$out has no $key figure" }
    }
    log_step [format "%s: %s corner, setup %.3f ns (%s through changed nets, %s elsewhere), hold %.3f ns, %d pins over limits, %d changed nets routed with %d violations" \
        $name $corner [dict get $result setup] [dict get $result eco] [dict get $result other] [dict get $result hold] \
        [dict get $result limits] [dict get $result changed] [dict get $result drc]]
    return $result
}

# Time a database in both modes at both corners
set cases {func_slow {slow SDC_FUNC} func_fast {fast SDC_FUNC} shift_slow {slow SDC_SHIFT} shift_fast {fast SDC_SHIFT}}
proc time_all {prefix db {keep_spef {}}} {
    global cases
    set passes {}
    dict for {case setting} $cases {
        lassign $setting corner variable
        dict set passes $case [time_pass ${prefix}_$case $db $corner $::env($variable) [expr {$case eq "func_slow" ? $keep_spef : ""}]]
    }
    return $passes
}

log_step "timing $::env(INPUT_DB)"
set start_spef $work/before_func_slow.spef
set before [time_all before $::env(INPUT_DB) $start_spef]

# Load the input, timed on the trial route's extraction, with new nets estimated from the placement
read_db $::env(INPUT_DB)
apply_tool_settings
read_start_layout $::env(START_LAYOUT)
set block [ord::get_db_block]
set before_places [placement_snapshot]
set changed [changed_nets]
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef $start_spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $start_spef

# Repair with one margin and price of speed, and write the result
# Every cell of the start is dont_touch and locked, so that the repair can only add buffers and size
# the ECO's own cells. Only the nets of late paths through changed nets may take buffers: other
# late paths, such as those in u_fit, are release 1.0's and stay as they were.
proc repair_with {margin price unchecked} {
    global block before_places changed
    log_step [format "repair with a margin of %.3f ns and a price of %s from %.3f ns" $margin $price [worst_slack -max]]

    # Choose the nets that may change
    set free {}
    set ends 0
    foreach path [late_paths $margin $changed] {
        lassign $path end slack crosses nets
        if {!$crosses} continue
        incr ends
        foreach name $nets { dict set free $name 1 }
    }
    log_step "$ends late endpoints through changed nets, [dict size $free] nets free for buffers"

    # Hold the rest, and note what was not held before
    set held {}
    set marked {}
    foreach inst [$block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $free [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend marked $net
    }

    remove_fillers
    set_opt_config -area_per_period $price
    repair_timing -setup -setup_margin $margin -sequence {size buffer} -skip_pin_swap -skip_gate_cloning -skip_last_gasp
    log_step [format "estimated setup after the repair: %.3f ns" [worst_slack -max]]
    foreach object $marked { $object setDoNotTouch 0 }

    # Name the new cells and nets for the ECO
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $before_places [$inst getName]]} continue
        set name ${::eco_prefix}_setup_[incr added]
        if {[$block findInst $name] ne "NULL"} { error "$name is already in the database" }
        $inst rename $name
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $::start_nets [$net getName]]} continue
            set net_name ${::eco_prefix}_setup_net_$added
            if {[$block findNet $net_name] ne "NULL"} { error "net $net_name is already in the database" }
            $net rename $net_name
        }
    }
    set resized {}
    dict for {name place} $before_places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 0]} { lappend resized $name }
    }
    log_step "$added cells added, [llength $resized] resized: $resized"

    # Legalize the new and resized cells alone
    foreach inst $held { $inst setPlacementStatus PLACED }
    set locked [lock_unchanged $before_places]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Fail if a cell of the start moved, changed master or went
    set moved {}
    dict for {name place} $::start_cells {
        if {![dict exists $before_places $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved "$name removed"
        } elseif {[cell_place $inst] ne [dict get $before_places $name]} {
            lappend moved "$name from [dict get $before_places $name] to [cell_place $inst]"
        }
    }
    if {[llength $moved]} { error "[llength $moved] cells of the start changed: [lrange $moved 0 9]" }

    # Take the wires off every net on a new or resized cell, so that no stage times stale wires
    log_step "[unroute_changed $before_places] nets unrouted"
    global_connect
    write_db $unchecked
    return [list $added [llength $resized]]
}

# Judge a result: the failures, none if it passes
proc judge {after} {
    global before setup_target
    set failures {}
    set eco [dict get $after func_slow eco]
    if {$eco ne "none" && $eco < $setup_target} {
        lappend failures [format "setup %.4f ns on paths through changed nets in func mode at the slow corner, under %.2f ns" $eco $setup_target]
    }
    # A miss that the input already had and that the repair did not make worse is left to later stages
    dict for {case figures} $after {
        foreach check {setup hold} {
            set value [dict get $figures $check]
            if {$value < 0 && $value < [dict get $before $case $check]} {
                lappend failures [format "%s %.4f ns in %s" $check $value $case]
            }
        }
        if {[dict get $figures limits] > [dict get $before $case limits]} {
            lappend failures "[dict get $figures limits] pins over limits in $case, [dict get $before $case limits] before"
        }
        if {[dict get $figures drc] > [dict get $before $case drc]} {
            lappend failures "the trial route of $case left [dict get $figures drc] violations, more than on the input"
        }
    }
    return $failures
}

# Try each setting in turn until the result passes, each try taken back if it fails
set unchecked [file rootname $::env(OUTPUT_DB)]_unchecked.odb
set result {}
foreach try $setup_tries {
    lassign $try margin price
    begin_trial
    lassign [repair_with $margin $price $unchecked] added resized
    log_step "timing the result"
    set after [time_all after $unchecked]
    set failures [judge $after]
    lappend result [list $margin $price $added $resized $after $failures]
    if {![llength $failures] || $try eq [lindex $setup_tries end]} {
        end_trial -keep
        break
    }
    log_step "margin $margin at price $price failed: [join $failures {; }]"
    end_trial -undo
}

# Write the report
set report [open $work/setup_repair.rpt w]
puts $report "Setup repair of $::env(INPUT_DB) into $::env(OUTPUT_DB), slack in ns"
puts $report "Constraints: $::env(SDC_FUNC) (func), $::env(SDC_SHIFT) (shift)"
puts $report "Wires: a trial route of the nets changed since the start, then extraction of every net at each corner"
puts $report ""
foreach try $result {
    lassign $try margin price added resized after failures
    puts $report [format "margin %.3f ns, price of speed %s: %d cells added, %d resized, %s" $margin $price $added $resized \
        [expr {[llength $failures] ? "failed" : "passed"}]]
}
puts $report ""
puts $report [format "%-12s %10s %10s %10s %10s %10s %10s %8s %8s" case setup after "eco paths" after hold after limits after]
dict for {case figures} $after {
    set old [dict get $before $case]
    puts $report [format "%-12s %10.4f %10.4f %10s %10s %10.4f %10.4f %8d %8d" $case [dict get $old setup] [dict get $figures setup] \
        [dict get $old eco] [dict get $figures eco] [dict get $old hold] [dict get $figures hold] [dict get $old limits] [dict get $figures limits]]
}
puts $report ""
puts $report "Endpoints under $report_slack ns in func mode at the slow corner (1: the path crosses a changed net)"
set ends [lsort -unique [concat [dict keys [dict get $before func_slow ends]] [dict keys [dict get $after func_slow ends]]]]
foreach end $ends {
    set figures {}
    foreach stage {before after} {
        set known [dict get [set $stage] func_slow ends]
        lappend figures {*}[expr {[dict exists $known $end] ? [dict get $known $end] : {- -}}]
    }
    puts $report [format "%-60s %8s %2s %8s %2s" $end {*}$figures]
}
puts $report ""
set counts {}
foreach inst [$block getInsts] {
    if {[string match ${::eco_prefix}_setup_* [$inst getName]]} { dict incr counts [[$inst getMaster] getName] }
}
puts $report "cells added: [join [lmap {master count} $counts {string cat "$count $master"}] {, }]"
foreach failure $failures { puts $report "FAIL $failure" }
puts $report [expr {[llength $failures] ? "SETUP REPAIR FAIL" : "SETUP REPAIR PASS"}]
close $report
log_step "report in $work/setup_repair.rpt"
puts [exec cat $work/setup_repair.rpt]

if {[llength $failures]} {
    log_step "setup repair failed, database left as $unchecked"
    exit 1
}
file rename -force $unchecked $::env(OUTPUT_DB)
log_step "wrote $::env(OUTPUT_DB)"
