# Top early clock taps

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl
source $::env(FLOW_DIR)/common/clock_taps.tcl

# Time the built trees afresh, from the functional constraints
read_db $::env(INPUT_DB)
apply_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the cclk root and the SRAM clock pins that the tree stage held back
set block [ord::get_db_block]
set cclk_root [[[[$block findInst u_cclk_mux.u_cell] findITerm X] getNet] getName]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "eom_channel"} continue
    set iterm [$inst findITerm A_CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend srams $iterm }
}
log_step "[llength $srams] SRAM clock pins to tap"

# Lead the SRAMs by 0.8 ns on the cclk tree, which pays for their hold on address and data
tap_early $cclk_root $srams 0.8 cclk_sram

set reports $build/reports
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/taps_latency.txt
log_step [format "cclk registers at %.3f ns mean" [register_arrival $cclk_root]]
check_placement

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
