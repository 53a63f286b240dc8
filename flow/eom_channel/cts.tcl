# Channel clock trees

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(INPUT_DB)
apply_tool_settings
read_sdc $::env(SDC_VIEWS)
source $platform/setRC.tcl

set block [ord::get_db_block]

source $::env(FLOW_DIR)/eom_channel/clock_roots.tcl

# Take the SRAM clock pins off their trees, to hang them on early taps in a later session
set rxclk_srams {}
set cclk_srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] eq $rxclk_root} {
            lappend rxclk_srams $iterm
            $iterm disconnect
        } elseif {[$net getName] eq $cclk_root} {
            lappend cclk_srams $iterm
            $iterm disconnect
        }
    }
}
log_step "[llength $rxclk_srams] SRAM clock pins on rxclk and [llength $cclk_srams] on cclk held back"

# Take the threshold output flops off the tree too, to clock them on a branch of their own afterwards
# Their arc from the rxclk pin must stay near 2.9 ns for the top's output delay, and the sign-off
# clock check allows port registers 0.5 ns from the mean in a block with SRAMs.
set threshold_clocks {}
foreach pin [get_fanin -to [get_ports {rx_threshold[*]}] -startpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {[lsearch $threshold_clocks $clock_pin] >= 0} continue
    lappend threshold_clocks $clock_pin
    $clock_pin disconnect
}
log_step "[llength $threshold_clocks] threshold output flops held back"

# Build the register trees
# The views' constraints clock rxclk, sclk and cclk at once with test_mode free, so the tree behind
# the multiplexer serves both modes and the sclk leg from the south edge is buffered too.
log_step "clock tree synthesis"
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the trees
set reports $build/reports
file mkdir $reports
report_clock_latency > $reports/cts_latency.txt
check_placement

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
