# Hold cells at the top's outputs

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl

# Name new cells and nets after the ECO
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
unset_dont_use sg13g2_dlygate4sd*_1

# Hold slack that every output must keep under the standalone shift constraints, the slack under
# which an output gets cells, and the slack that they are sized for. Rerouting the nets beside an
# output moves its figure by a few ps, and the route after this stage can differ from the trial
# route that times the new cells here.
set hold_floor 0.03
set hold_pick 0.04
set hold_target 0.05
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set longest_chain 4
set top_layer TopMetal1

# Buffer that drives an output port
proc port_buffer {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            error "$port is driven by [$inst getName], which is not a buffer"
        }
        return $inst
    }
    error "$port has no driver"
}

# Put each output's delay cells in front of its buffer and legalize them alone
# A routed database is filled, so the fillers within a reach of the buffer are taken out first. The
# reach grows where outputs crowd, as the result outputs do at the south edge. Returns the new cells
# of each output and the count of fillers taken out.
proc insert_hold_cells {plan} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set before [placement_snapshot]
    set added {}
    set homes {}
    dict for {port masters} $plan {
        set buffer [port_buffer $port]
        set home [$buffer getLocation]
        set place [list [expr {double([lindex $home 0]) / $dbu}] [expr {double([lindex $home 1]) / $dbu}]]
        foreach master $masters {
            set cell [insert_buffer -buffer_cell $master -load_pins [get_pins [$buffer getName]/A] \
                -location $place -buffer_name ${::eco_prefix}_hold_ -net_name ${::eco_prefix}_hold_net_]
            dict lappend added $port [get_full_name $cell]
            dict set homes [get_full_name $cell] $home
        }
    }
    if {![dict size $added]} { return {{} 0} }

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set removed 0
    foreach {reach rows} {25 4 50 10 100 20} {
        set windows {}
        dict for {name home} $homes {
            lassign $home x y
            [$block findInst $name] setLocation $x $y
            lappend windows [list [expr {$x - $reach * $dbu}] [expr {$y - $rows * $row_height}] \
                [expr {$x + $reach * $dbu}] [expr {$y + ($rows + 1) * $row_height}]]
        }
        foreach inst [$block getInsts] {
            if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    odb::dbInst_destroy $inst
                    incr removed
                    break
                }
            }
        }
        log_step "took out $removed fillers within $reach um and $rows rows of the output buffers"
        set locked [lock_unchanged $before]
        set failed [catch {detailed_placement -max_displacement [expr {$reach + 10}]} message]
        foreach inst $locked { $inst setPlacementStatus PLACED }
        if {!$failed} { return [list $added $removed] }
        log_step "no room for every new cell: $message"
    }
    error "the new cells found no legal place within 100 um of their outputs"
}

# Timing pass: one database, one corner and one set of constraints in a session of its own
# The nets without wires, those on new cells among them, get a trial route on the route stage's
# layers and capacities, and every net is extracted afresh and scaled for the corner as the final
# stage does. Estimates of those nets were off by up to 0.18 ns at the slow corner.
if {[info exists ::env(OUTPUT_HOLD_PASS)]} {
    set pass_out $::env(OUTPUT_HOLD_PASS)
    read_db $::env(PASS_DB)
    apply_tool_settings
    set plan [expr {[info exists ::env(PASS_PLAN)] ? [exec cat $::env(PASS_PLAN)] : {}}]
    set cells [concat {*}[dict values [lindex [insert_hold_cells $plan] 0]]]

    # Route what has no wires
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    }
    set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$top_layer 0.15
    global_route -allow_congestion
    set drc_report [file rootname $pass_out]_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer
    set drc [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
    log_step "trial route of $unrouted nets without wires, $drc violations"

    # Read the constraints between two reads of the wires, as the hand-off's timing does
    set spef [file rootname $pass_out].spef
    read_routed_parasitics $spef $corner
    set ::clock_tree_built 1
    read_sdc $::env(PASS_SDC)
    read_spef [file rootname $spef]_$corner.spef
    file delete $spef [file rootname $spef]_$corner.spef

    # Record the worst hold and setup slack of the level and of every output
    set out [open $pass_out w]
    puts $out [format "design\t%.4f\t%.4f\t%d" [worst_slack -max] [worst_slack -min] [eco_violations]]
    puts $out "route\t$unrouted\t[llength $cells]\t$drc"
    foreach port [all_outputs] {
        set slack {}
        foreach delay {min max} {
            set paths [find_timing_paths -path_delay $delay -to $port -group_path_count 1]
            lappend slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts $out "output\t[get_full_name $port]\t[join $slack \t]"
    }
    close $out
    report_checks -path_delay min -to [all_outputs] -group_path_count 5 -fields {cap slew} -digits 3 \
        > [file rootname $pass_out]_paths.txt
    log_step "pass done: $pass_out"
    exit
}

# Stage
set script [file normalize [info script]]
set work [file join [file dirname $::env(OUTPUT_DB)] output_hold]
file mkdir $work
set standalone_sdc $::env(STANDALONE_SDC)
set shift_sdc $::env(SDC_SHIFT)
set func_sdc $::env(SDC_FUNC)
foreach file [list $::env(INPUT_DB) $standalone_sdc $shift_sdc $func_sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}

# Time one database in a session of its own, and read back the slack of the level and of each output
# A failed session stops the stage, with the end of its log.
proc time_pass {name db corner sdc {plan {}}} {
    global work script
    set out $work/$name.tsv
    file delete $out
    set ::env(OUTPUT_HOLD_PASS) $out
    set ::env(PASS_DB) $db
    set ::env(PASS_SDC) $sdc
    set ::env(CORNER) $corner
    if {[dict size $plan]} {
        set file [open $work/$name.plan w]
        puts $file $plan
        close $file
        set ::env(PASS_PLAN) $work/$name.plan
    } else {
        unset -nocomplain ::env(PASS_PLAN)
    }
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads [ord::thread_count] $script \
            > $work/$name.log 2>@1} message] || ![file exists $out]} {
        error "timing pass $name failed: $message\n[exec tail -5 $work/$name.log]"
    }
    unset ::env(OUTPUT_HOLD_PASS) ::env(PASS_DB) ::env(PASS_SDC)
    set result [dict create output {}]
    set file [open $out]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            design { dict set result setup [lindex $fields 1]; dict set result hold [lindex $fields 2]; dict set result limits [lindex $fields 3] }
            route { dict set result route [lrange $fields 1 3] }
            output { dict set result output [lindex $fields 1] [lrange $fields 2 3] }
            default { error "$out: cannot read '$line'" }
        }
    }
    close $file
    lassign [dict get $result route] unrouted cells drc
    log_step [format "%s: %s corner, setup %.3f ns, hold %.3f ns, %d pins over slew or capacitance limits, %d new cells, %d nets routed for the pass with %d violations" \
        $name $corner [dict get $result setup] [dict get $result hold] [dict get $result limits] $cells $unrouted $drc]
    return $result
}

# Slack of one output in a pass: hold, or setup
proc output_slack {pass port {kind hold}} {
    set slack [lindex [dict get $pass output $port] [expr {$kind eq "hold" ? 0 : 1}]]
    if {$slack eq "none"} { error "no timed path ends at $port" }
    return $slack
}

# Time a database under the standalone and project shift constraints at both corners, and in
# functional mode at the slow corner
set corners {slow fast}
proc time_all {prefix db} {
    global corners standalone_sdc shift_sdc func_sdc
    set passes {}
    foreach corner $corners {
        dict set passes standalone_$corner [time_pass ${prefix}_standalone_$corner $db $corner $standalone_sdc]
        dict set passes project_$corner [time_pass ${prefix}_project_$corner $db $corner $shift_sdc]
    }
    dict set passes func_slow [time_pass ${prefix}_func_slow $db slow $func_sdc]
    return $passes
}
log_step "timing $::env(INPUT_DB)"
set before [time_all before $::env(INPUT_DB)]

# Pick every output under the pick margin at either corner
set outputs [lsort -dictionary [dict keys [dict get $before standalone_slow output]]]
set chosen {}
foreach port $outputs {
    foreach corner $corners {
        if {[output_slack [dict get $before standalone_$corner] $port] < $hold_pick} {
            lappend chosen $port
            break
        }
    }
}
log_step "[llength $chosen] of [llength $outputs] outputs under $hold_pick ns: $chosen"

# Measure what each delay cell gives at each chosen output, as the difference from the input
set plan {}
set gain {}
if {[llength $chosen]} {
    foreach corner $corners {
        foreach master $delay_cells {
            set cells {}
            foreach port $chosen { dict set cells $port $master }
            set trial [time_pass trial_${master}_$corner $::env(INPUT_DB) $corner $standalone_sdc $cells]
            foreach port $chosen {
                dict set gain $master $port $corner \
                    [expr {[output_slack $trial $port] - [output_slack [dict get $before standalone_$corner] $port]}]
            }
        }
    }

    # Size each output by its need at both corners: the smallest cell that covers it, or a chain
    # of the largest cell closed by the smallest one that covers the rest
    set largest [lindex $delay_cells end]
    foreach port $chosen {
        set masters {}
        foreach corner $corners {
            dict set need $corner [expr {$hold_target - [output_slack [dict get $before standalone_$corner] $port]}]
        }
        while {1} {
            set fit ""
            foreach master $delay_cells {
                set covers 1
                foreach corner $corners {
                    if {[dict get $gain $master $port $corner] < [dict get $need $corner]} { set covers 0 }
                }
                if {$covers} { set fit $master; break }
            }
            if {$fit ne ""} { lappend masters $fit; break }
            lappend masters $largest
            if {[llength $masters] >= $longest_chain} { error "$port needs more than $longest_chain delay cells" }
            foreach corner $corners {
                dict set need $corner [expr {[dict get $need $corner] - [dict get $gain $largest $port $corner]}]
            }
        }
        dict set plan $port $masters
        log_step [format "%s: %s for %.3f ns slow and %.3f ns fast" $port [join $masters " + "] \
            [expr {$hold_target - [output_slack [dict get $before standalone_slow] $port]}] \
            [expr {$hold_target - [output_slack [dict get $before standalone_fast] $port]}]]
    }
}

# Insert the cells
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before_places [placement_snapshot]
lassign [insert_hold_cells $plan] added removed
set cells [concat {*}[dict values $added]]
log_step "inserted [llength $cells] delay cells"
check_placement

# Check that no cell of the input moved, and remove the wires of every net on a new cell
set moved {}
dict for {name place} $before_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
}
if {[llength $moved]} { error "[llength $moved] cells of the input moved: [lrange $moved 0 9]" }
log_step "[unroute_changed $before_places] nets to route"

# Measure how far each output's cells stand from its buffer and from the pin that drives them
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {from to} {
    return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set distances {}
dict for {port names} $added {
    set first [$block findInst [lindex $names 0]]
    set last [$block findInst [lindex $names end]]
    foreach iterm [[[$first findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [centre [$iterm getBBox]] }
    }
    set buffer [centre [[port_buffer $port] getBBox]]
    dict set distances $port [list [distance [centre [$last getBBox]] $buffer] [distance [centre [$first getBBox]] $driver]]
}
set farthest 0.0
dict for {port pair} $distances { set farthest [expr {max($farthest, [tcl::mathfunc::min {*}$pair])}] }
log_step [format "every output's cells stand within %.1f um of its buffer or of the pin that drives them" $farthest]

# Fill the rows again where fillers were taken out
if {$removed} { filler_placement -prefix ${::eco_prefix}_fill_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} }
global_connect
check_placement
set unchecked [file rootname $::env(OUTPUT_DB)]_unchecked.odb
write_db $unchecked

# Time the result as the input was timed
log_step "timing the result"
set after [time_all after $unchecked]

# Judge the result
set failures {}
foreach corner $corners {
    foreach port $outputs {
        set slack [output_slack [dict get $after standalone_$corner] $port]
        if {$slack < $hold_floor} { lappend failures [format "%s hold %.4f ns at the %s corner under the standalone constraints" $port $slack $corner] }
        set slack [output_slack [dict get $after project_$corner] $port]
        if {$slack < 0} { lappend failures [format "%s hold %.4f ns at the %s corner under the project's constraints" $port $slack $corner] }
    }
}
# A setup miss that the input already had and that the cells did not make worse is left to later stages
foreach {mode pass} {func func_slow shift project_slow} {
    set slack [dict get $after $pass setup]
    if {$slack < 0 && $slack < [dict get $before $pass setup]} {
        lappend failures [format "setup %.4f ns in %s mode at the slow corner, %.4f ns on the input" $slack $mode [dict get $before $pass setup]]
    }
}
dict for {pass figures} $after {
    if {[dict get $figures limits] > [dict get $before $pass limits]} {
        lappend failures "[dict get $figures limits] pins over slew or capacitance limits in pass $pass, [dict get $before $pass limits] before"
    }
    set drc [lindex [dict get $figures route] 2]
    if {$drc > [lindex [dict get $before $pass route] 2]} {
        lappend failures "the trial route of pass $pass left $drc violations, more than on the input, so its timing is not sound"
    }
}

# Write the report: every output that was under the target or has a cell, before and after
set report [open $work/output_hold.rpt w]
puts $report "Output hold of $::env(INPUT_DB) and $::env(OUTPUT_DB), in ns"
puts $report "Standalone shift constraints (sa): $standalone_sdc"
puts $report "Project shift constraints (pr): $shift_sdc, functional: $func_sdc"
puts $report "Wires: a trial route of the nets without wires, then extraction of every net at each corner"
puts $report ""
puts $report [format "%-18s %-14s %6s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" output cells buffer driver \
    "sa slow" after "sa fast" after "pr slow" after "pr fast" after "setup" after]
foreach port $outputs {
    set masters "-"
    if {[dict exists $plan $port]} {
        set masters [join [lmap master [dict get $plan $port] {string map {sg13g2_ {}} $master}] +]
    }
    set low [dict exists $plan $port]
    foreach corner $corners {
        foreach stage {before after} {
            if {[output_slack [dict get [set $stage] standalone_$corner] $port] < $hold_target} { set low 1 }
        }
    }
    if {!$low} continue
    set figures {}
    foreach kind {standalone_slow standalone_fast project_slow project_fast} {
        lappend figures [output_slack [dict get $before $kind] $port] [output_slack [dict get $after $kind] $port]
    }
    lappend figures [output_slack [dict get $before func_slow] $port setup] [output_slack [dict get $after func_slow] $port setup]
    set reach {- -}
    if {[dict exists $distances $port]} { set reach [lmap um [dict get $distances $port] {format %.1f $um}] }
    puts $report [format "%-18s %-14s %6s %6s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" $port $masters \
        {*}$reach {*}$figures]
}
puts $report ""
foreach corner $corners {
    set worst {}
    foreach kind {standalone project} {
        foreach stage {before after} {
            set pass [dict get [set $stage] ${kind}_$corner]
            lappend worst [tcl::mathfunc::min {*}[lmap port $outputs {output_slack $pass $port}]]
        }
    }
    puts $report [format "worst output hold at the %s corner: standalone %.4f before, %.4f after; project %.4f before, %.4f after" $corner {*}$worst]
}
foreach {mode pass} {func func_slow shift project_slow} {
    puts $report [format "setup at the slow corner in %s mode: %.4f before, %.4f after" $mode \
        [dict get $before $pass setup] [dict get $after $pass setup]]
}
foreach pass [dict keys $after] {
    puts $report [format "pins over slew or capacitance limits, %s: %d before, %d after" $pass \
        [dict get $before $pass limits] [dict get $after $pass limits]]
}
set counts {}
foreach name $cells { dict incr counts [[[$block findInst $name] getMaster] getName] }
puts $report "cells added: [llength $cells] ([join [lmap {master count} $counts {string cat "$count $master"}] {, }]), named ${::eco_prefix}_hold_*"
puts $report "buffer, driver: distance in um from an output's cells to its buffer and to the pin that drives them"
puts $report [format "every output's cells within %.1f um of its buffer or driver, fillers taken out: %d" $farthest $removed]
foreach failure $failures { puts $report "FAIL $failure" }
puts $report [expr {[llength $failures] ? "OUTPUT HOLD FAIL" : "OUTPUT HOLD PASS"}]
close $report
log_step "report in $work/output_hold.rpt"
puts [exec cat $work/output_hold.rpt]

if {[llength $failures]} {
    log_step "output hold ECO failed, database left as $unchecked"
    exit 1
}
file rename -force $unchecked $::env(OUTPUT_DB)
log_step "wrote $::env(OUTPUT_DB)"
