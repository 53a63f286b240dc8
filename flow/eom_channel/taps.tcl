# Channel early clock taps

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock_taps.tcl

# Time the built trees afresh, from the functional constraints
read_db $::env(INPUT_DB)
apply_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/eom_channel/clock_roots.tcl

# Find the clock pins that the tree stage held back
set rxclk_srams {}
set cclk_srams {}
set threshold_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
            if {$pin eq "A_CLK"} { lappend rxclk_srams $iterm } else { lappend cclk_srams $iterm }
        }
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq "NULL"} {
        lappend threshold_clocks [$inst findITerm CLK]
    }
}
log_step "[llength $rxclk_srams] rxclk and [llength $cclk_srams] cclk SRAM clock pins, [llength $threshold_clocks] threshold flops to tap"

# Lead every SRAM by 0.8 ns on its own tree, which pays for the SRAMs' hold on address and data
tap_early $rxclk_root $rxclk_srams 0.8 rxclk_sram

# Delay the cclk registers to the frame's mean arrival where CHANNEL_FRAME_CCLK gives it, so that a
# channel laid out again in an earlier frame keeps the cclk arrival that the top's tree was balanced to
if {[info exists ::env(CHANNEL_FRAME_CCLK)]} {
    for {set step 0} {$step < 8} {incr step} {
        set short [expr {$::env(CHANNEL_FRAME_CCLK) - [register_arrival $cclk_root]}]
        log_step [format "cclk registers %.3f ns short of the frame's %.3f ns" $short $::env(CHANNEL_FRAME_CCLK)]
        if {$short < 0.1} break
        set loads {}
        foreach iterm [[$block findNet $cclk_root] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
        }
        insert_buffer -buffer_cell [tap_step $short] -load_pins $loads -buffer_name cclk_frame_delay_buffer -net_name cclk_frame_delay
        detailed_placement
        estimate_parasitics -placement
    }
}
tap_early $cclk_root $cclk_srams 0.8 cclk_sram

# Clock the threshold output flops about 0.03 ns ahead of the other rxclk registers, on a branch of their own
# Their outputs bind the functional budget, and must also meet hold in shift mode, where the budget
# counts from the mean register arrival. Hold buffers there cost about four times their fast-corner
# delay in functional setup at the slow corner, so the tap sets the balance. A lead of 0.3 ns left
# them 0.06 ns short of hold. At a lag of 0.04 ns sign-off read +0.094 ns of setup at the outputs,
# with every other path above 0.39 ns, and +0.119 ns of shift hold.
tap_early $rxclk_root $threshold_clocks 0.03 rxclk_threshold 0.04

# Report the trees with their taps
set reports $build/reports
file mkdir $reports
report_clock_latency > $reports/taps_latency.txt
foreach {clock root} [list rxclk $rxclk_root cclk $cclk_root] {
    log_step [format "%s registers at %.3f ns mean" $clock [register_arrival $root]]
}
check_placement

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
