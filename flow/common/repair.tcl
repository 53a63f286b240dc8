# Setup repair behind the clock trees

# Time the slow corner alone, as sign-off times setup
# A session with several corners takes the port budgets' mean clock arrival from one corner for all.
set ::env(CORNER) slow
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

# Mend slew and capacitance that the trees left, then setup
log_step "design repair"
repair_design {*}$repair_design_options
detailed_placement
estimate_parasitics -placement
log_step "setup repair"
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement

# Report the repaired design
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/repair_wns.txt
report_tns -digits 3 >> $reports/repair_wns.txt
report_worst_slack -min -digits 3 >> $reports/repair_wns.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/repair_paths.txt
report_clock_latency > $reports/repair_latency.txt
report_design_area > $reports/repair_area.txt
log_step "repaired at the slow corner: [join [split [exec cat $reports/repair_wns.txt] \n] {, }]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
