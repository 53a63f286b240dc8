# Hold ECO on a routed level, functional mode at the fast corner

set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl

# Take back any hold that the setup round's larger cells cost, and keep a margin for sign-off
# Sign-off read a data pin of the channel 0.023 ns worse than this round (+0.079 against +0.102 ns),
# so the round keeps 0.14 ns in hand, for about 0.11 ns at sign-off.
unset_dont_use sg13g2_dlygate*
run_eco $::env(SDC_FUNC) hold 0.14
