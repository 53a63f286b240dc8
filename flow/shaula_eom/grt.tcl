# Trial global route of the top

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock_estimate.tcl

# Route signals up to TopMetal1, keeping capacity on the lower layers for detailed routing
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

set reports $build/reports
file mkdir $reports
log_step "global route"
global_route -allow_congestion -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_wns.txt
report_tns -digits 3 >> $reports/grt_wns.txt
log_step "routed: [exec cat $reports/grt_wns.txt]"

write_db $::env(OUTPUT_DB)
