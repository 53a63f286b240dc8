# Channel sclk legs on new channel views

# Time the fast corner alone, as the legs were first padded
set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/shaula_eom/block_views.tcl
source $::env(FLOW_DIR)/common/eco_steps.tcl
source $::env(FLOW_DIR)/shaula_eom/channel_legs.tcl

read_db $::env(INPUT_DB)
apply_tool_settings
set top_layer TopMetal1
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Time the routed wires in shift mode
read_routed_parasitics $build/legs.spef $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]

# Delay cells of a channel's sclk leg, the one nearest the channel first
proc leg_cells {channel} {
    set iterm [[[ord::get_db_block] findInst $channel] findITerm sclk]
    set cells {}
    while {1} {
        set driver ""
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] && [$inst getName] ni $::trimmed} break
        lappend cells $inst
        set iterm [$inst findITerm A]
    }
    return $cells
}

# Threshold output hold of one channel
proc threshold_hold {channel} {
    return [worst_hold_at [get_ports rx[string index $channel end]_threshold*]]
}

# Trim or pad each channel's leg so that its threshold outputs keep the margin and little more
# The legs were padded for the channel that the top was first built on. A channel laid out again
# launches its rxclk registers later or earlier in shift mode, and a leg that stays as it was moves
# the rxclk port registers away from the top's, which the 0.8 ns sclk spread at the port registers
# does not allow. A delay cell of the leg becomes a buffer, which fits its site. The leg's last cell
# drives the long wire to the channel, whose tree latency follows the transition there, so the same
# swap moves the outputs by 0.04 ns with one buffer and 0.15 ns with another: each step takes the swap
# that leaves the least hold above the margin. A short leg first gets delay cells as when it was first
# padded, and is then trimmed the same way.
set margin 0.06
set buffers {sg13g2_buf_1 sg13g2_buf_2}
unset_dont_use sg13g2_dlygate4sd*_1
set trimmed {}
set before [placement_snapshot]
set limits [eco_violations]
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eom_channel"} continue
    dict set start [$inst getName] [threshold_hold [$inst getName]]
}
pad_channel_legs $margin
foreach channel [dict keys $start] {
    set worst [threshold_hold $channel]
    while {$worst >= $margin} {
        set best ""
        foreach cell [leg_cells $channel] {
            set master [[$cell getMaster] getName]
            if {![string match sg13g2_dlygate* $master]} continue
            foreach buffer $buffers {
                replace_cell [$cell getName] $buffer
                set now [threshold_hold $channel]
                if {$now >= $margin && [eco_violations] <= $limits && ($best eq "" || $now < [lindex $best 2])} {
                    set best [list $cell $buffer $now]
                }
                replace_cell [$cell getName] $master
            }
        }
        if {$best eq ""} break
        lassign $best cell buffer now
        log_step [format "%s: %s from %s to %s, threshold hold %.3f to %.3f ns" $channel [$cell getName] \
            [[$cell getMaster] getName] $buffer $worst $now]
        replace_cell [$cell getName] $buffer
        lappend trimmed [$cell getName]
        set worst $now
    }
}

# Count the changes of each leg
set summary [open $reports/legs.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eom_channel"} continue
    set channel [$inst getName]
    set resized 0
    set added 0
    foreach cell [leg_cells $channel] {
        set name [$cell getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$cell getMaster] getName]} {
            incr resized
        }
    }
    puts $summary [format "%s leg: %d delay cells made buffers, %d added, threshold hold %.3f ns before, %.3f ns after" \
        $channel $resized $added [dict get $start $channel] [threshold_hold $channel]]
}
close $summary

# Route the changed legs again
finish_eco $before
set drc [regexp -all -line {^\s*violation type} [exec cat $build/reports/$::env(STAGE)_drc.rpt]]
if {$drc} { error "$drc router violations after rerouting the legs" }
if {[check_antennas]} { error "antenna violations on the rerouted legs" }

# Judge the legs on a fresh extraction
read_routed_parasitics $build/legs_after.spef $corner
set failures {}
set summary [open $reports/legs.txt a]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eom_channel"} continue
    set hold [threshold_hold [$inst getName]]
    puts $summary [format "%s threshold hold after the route %.3f ns" [$inst getName] $hold]
    if {$hold < 0.03} { lappend failures [format "%s threshold outputs %.3f ns of shift hold" [$inst getName] $hold] }
}
puts $summary [format "worst shift slack at the fast corner: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
close $summary
log_step "legs: [join [split [string trim [exec cat $reports/legs.txt]] \n] {, }]"
if {[llength $failures]} { error [join $failures {, }] }

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
