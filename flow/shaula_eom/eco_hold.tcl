# Hold ECO on the routed top, functional mode at the fast corner

set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/shaula_eom/block_views.tcl
source $::env(FLOW_DIR)/shaula_eom/eco_steps.tcl

# Take back any hold that the setup round's larger cells cost
unset_dont_use sg13g2_dlygate*
run_eco $::env(SDC_FUNC) hold 0.03
