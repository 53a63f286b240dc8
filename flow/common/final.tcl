# Final database, netlist and parasitics

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Write the layout before extraction, which drops the router's patches
set final [file rootname $::env(OUTPUT_DB)]
log_step "writing $final.def and $final.v"
write_def $final.def
write_verilog $final.v

# Check the wiring and the cells
set reports $build/reports
file mkdir $reports
check_placement
set antenna_nets [check_antennas]
log_step "antenna nets $antenna_nets"

# Extract and time the routed level at the slow and fast corners
read_routed_parasitics $final.spef $timing_corners
set summary [open $reports/final_wns.txt w]
foreach name $timing_corners {
    puts $summary [format "%s setup %.3f hold %.3f" $name [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}
puts $summary "antenna nets $antenna_nets"
close $summary
report_tns -digits 3 >> $reports/final_wns.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/final_hold_paths.txt
report_clock_latency > $reports/final_latency.txt
report_design_area > $reports/final_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
log_step "final: [exec cat $reports/final_wns.txt]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
