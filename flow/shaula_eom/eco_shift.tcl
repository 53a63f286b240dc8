# Shift-mode hold ECO on the routed top, at the fast corner

set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/shaula_eom/block_views.tcl
source $::env(FLOW_DIR)/common/eco_steps.tcl
source $::env(FLOW_DIR)/shaula_eom/channel_legs.tcl

set ::eco_extra_steps {pad_channel_legs 0.03}
run_eco $::env(SDC_SHIFT) hold 0.03
