# Hold ECO on a routed level, functional mode at the fast corner

set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl

# Take back any hold that the setup round's larger cells cost
unset_dont_use sg13g2_dlygate*
run_eco $::env(SDC_FUNC) hold 0.03
