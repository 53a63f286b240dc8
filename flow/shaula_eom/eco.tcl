# Setup ECO on the routed top, functional mode at the slow corner

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/shaula_eom/block_views.tcl
source $::env(FLOW_DIR)/shaula_eom/eco_steps.tcl

# Long channel-bus wires from the hub, left on the smallest buffers by repair on estimated wires, miss
# setup once extracted. The margin covers the few tens of picoseconds by which this timing and sign-off's differ.
run_eco $::env(SDC_FUNC) setup 0.15
