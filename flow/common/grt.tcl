# Trial global route

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set estimate $::env(FLOW_DIR)/$design/clock_estimate.tcl
if {[file exists $estimate]} { source $estimate }

# Take capacity off the lower layers as detailed routing will need it
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set reports $build/reports
file mkdir $reports
# Route and report the overflow over the reserve and the tightest gcells
log_step "global route"
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_wns.txt
report_tns -digits 3 >> $reports/grt_wns.txt
log_step "routed: [exec cat $reports/grt_wns.txt]"

write_db $::env(OUTPUT_DB)
