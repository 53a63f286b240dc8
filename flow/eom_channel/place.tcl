# Channel placement

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

source $::env(FLOW_DIR)/eom_channel/clock_estimate.tcl

# Place globally for timing
log_step "global placement"
global_placement -timing_driven -routability_driven -density 0.65

# Stand the rxclk test multiplexer at the rxclk pin
# The front-end budgets count from that pin, so a long rxclk leg ahead of the tree would come out of
# the threshold outputs' margin. The sclk leg from the south edge is long instead, at 40 ns.
set block [ord::get_db_block]
set mux [$block findInst u_rxclk_mux.u_cell]
set pin_box [[lindex [[$block findBTerm rxclk] getBPins] 0] getBBox]
$mux setLocation [expr {[$pin_box xMin] - [[$mux getMaster] getWidth] / 2}] [expr {[$pin_box yMin] - round(20 * [$block getDefUnits])}]
$mux setPlacementStatus PLACED

# Stitch the scan chains along the placed flops
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Buffer high fanout nets, scan_en among them
log_step "design repair"
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement

# Repair setup on the placement
log_step "timing repair"
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report the placed design
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 >> $reports/place_wns.txt
report_worst_slack -min -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -digits 3 -fields {fanout cap slew} > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
log_step "placed: [exec cat $reports/place_wns.txt]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
