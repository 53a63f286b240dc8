# Hold ECO on a routed level, functional mode at the fast corner

set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl

# Take back any hold that the setup round's larger cells cost, and keep a margin for sign-off
# Only ends under the margin are padded. Asked for 0.14 ns without that limit, the round also padded
# every end that met it narrowly: 802 cells in the channel, 1.86% of its cell area.
unset_dont_use sg13g2_dlygate*
set ::eco_repair_args {-hold_missed_only}
run_eco $::env(SDC_FUNC) hold 0.12
