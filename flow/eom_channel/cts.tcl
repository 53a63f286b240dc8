# Channel clock trees

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock_taps.tcl

read_db $::env(INPUT_DB)
apply_tool_settings
read_sdc $::env(SDC_VIEWS)
source $platform/setRC.tcl

set block [ord::get_db_block]

# Find each tree's root: the rxclk test multiplexer's output and the cclk port's buffer
set mux [$block findInst u_rxclk_mux.u_cell]
if {$mux eq "NULL"} { error "no rxclk test multiplexer u_rxclk_mux.u_cell" }
set rxclk_root [[[$mux findITerm X] getNet] getName]
set cclk_net [[$block findBTerm cclk] getNet]
set cclk_loads [$cclk_net getITerms]
if {[llength $cclk_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $cclk_loads 0] getInst] getMaster] getName]]} {
    set cclk_net [[[[lindex $cclk_loads 0] getInst] findITerm X] getNet]
}
set cclk_root [$cclk_net getName]

# Take the SRAM clock pins off their trees, to hang them on early taps afterwards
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

# Take the threshold output flops off the tree too, to clock them a little early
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

# Lead every SRAM by 0.8 ns on its own tree, which pays for the SRAMs' hold on address and data
tap_early $rxclk_root $rxclk_srams 0.8 rxclk_sram
tap_early $cclk_root $cclk_srams 0.8 cclk_sram
tap_early $rxclk_root $threshold_clocks 0.35 rxclk_threshold

# Report the trees
set reports $build/reports
file mkdir $reports
report_clock_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt
foreach clock {rxclk cclk} {
    log_step [format "%s registers at %.3f ns mean" $clock [register_arrival [expr {$clock eq "rxclk" ? $rxclk_root : $cclk_root}]]]
}
check_placement

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
