# Hold repair at the fast corner

# Time the fast corner alone, as sign-off times hold
# With the slow corner loaded beside it, the port budgets and every generated clock's latency would
# be taken from the slow corner, and repair would pad misses that sign-off does not see.
set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }

read_db $::env(INPUT_DB)
apply_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad hold with delay cells allowed
# The margin stands in for the routed wires to come.
log_step "hold repair, fast corner"
unset_dont_use sg13g2_dlygate*
pad_block_hold $block_hold_extra
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Report the repaired design
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/repair_hold_wns.txt
report_worst_slack -min -digits 3 >> $reports/repair_hold_wns.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/repair_hold_paths.txt
report_design_area > $reports/repair_hold_area.txt
log_step "repaired at the fast corner: [join [split [exec cat $reports/repair_hold_wns.txt] \n] {, }]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
