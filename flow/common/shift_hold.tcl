# Hold repair in scan shift

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }

read_db $::env(INPUT_DB)
apply_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the shift paths along each chain, without costing them setup at 40 ns
log_step "shift hold repair"
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/shift_wns.txt
report_worst_slack -min -digits 3 >> $reports/shift_wns.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/shift_hold_paths.txt
log_step "shift repaired: [exec cat $reports/shift_wns.txt]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
