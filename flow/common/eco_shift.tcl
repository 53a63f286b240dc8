# Shift-mode hold ECO on a routed level, at the fast corner

set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl

# Plain buffers only, which cost the functional paths through the same pins least
run_eco $::env(SDC_SHIFT) hold 0.03
