# Channel placement

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(INPUT_DB)
apply_tool_settings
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

# Buffer every port, the clocks and test controls too
# buffer_ports leaves out clocks and inputs under case analysis, which get one by hand.
buffer_ports -buffer_cell sg13g2_buf_4
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_[$bterm getName] -net_name port_[$bterm getName]
}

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
