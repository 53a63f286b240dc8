# Hold repair in scan shift

# Time the fast corner alone, as sign-off times hold
# The scan ports count from the mean sclk arrival at their registers, which a session with the slow
# corner loaded too would take from that corner.
set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }

read_db $::env(INPUT_DB)
apply_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
route_for_timing

# Pad the shift paths along each chain, only where they miss
log_step "shift hold repair"
global_route -start_incremental
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05 -hold_missed_only
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/shift_wns.txt
report_worst_slack -min -digits 3 >> $reports/shift_wns.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/shift_hold_paths.txt
log_step "shift repaired at the fast corner: [join [split [exec cat $reports/shift_wns.txt] \n] {, }]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
