# Global and detailed routing

# Time the slow corner alone, as sign-off times setup
# Fast-corner hold is mended on the extracted wires by the ECO rounds.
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

# Route signals up to the level's top layer
set top_layer [dict get {eom_channel Metal5 shaula_eom TopMetal1} $design]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# Take capacity off the lower layers as detailed routing will need it
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

set reports $build/reports
file mkdir $reports

# Route globally
log_step "global route"
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/route_grt_wns.txt
report_worst_slack -min -digits 3 >> $reports/route_grt_wns.txt
log_step "globally routed: [exec cat $reports/route_grt_wns.txt]"

# Repair slew and capacitance on the global routes, where long wires to cells held in place show
log_step "design repair on global routes"
global_route -start_incremental
repair_design {*}$repair_design_options

# Repair timing on the global routes
log_step "setup and hold repair on global routes, slow corner"
unset_dont_use sg13g2_dlygate*
pad_block_hold $block_hold_extra
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Protect gates on long nets with diodes
log_step "antenna repair"
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement

# Fill the rows with plain fill cells
# Decap cells would break the Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail
log_step "detailed route"
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
set antenna_nets [check_antennas]
log_step "antenna nets after routing: $antenna_nets"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
