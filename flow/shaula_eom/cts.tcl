# Top clock trees

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl

read_db $::env(INPUT_DB)
apply_tool_settings
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set block [ord::get_db_block]

# Find the cclk tree's root at its test multiplexer
set mux [$block findInst u_cclk_mux.u_cell]
if {$mux eq "NULL"} { error "no cclk test multiplexer u_cclk_mux.u_cell" }
set cclk_root [[[$mux findITerm X] getNet] getName]

# Take the SRAM clock pins off the cclk tree, to hang them on an early tap in a later session
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "eom_channel"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $cclk_root} {
            lappend srams $iterm
            $iterm disconnect
        }
    }
}
log_step "[llength $srams] SRAM clock pins on cclk held back"

# Build the trees
# The cclk tree takes in each channel's own cclk latency from its view, so that the channels'
# registers and the top's land together.
log_step "clock tree synthesis"
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Protect the gates at the channels' edges, now that the trees have their cells
source $::env(FLOW_DIR)/$::env(DESIGN)/block_antennas.tcl

# Report the trees
set reports $build/reports
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
check_placement

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
