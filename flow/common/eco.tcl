# Setup ECO on a routed level, functional mode at the slow corner

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl

# Mend slew and capacitance on the extracted wires first
# A net from the logic above an SRAM row to the pin channel below it detours through a corridor,
# which no estimate before routing showed: a nand3_1 drove it with a 2.66 ns edge.
set ::eco_extra_steps [list repair_design {*}$repair_design_options]

# Repair on estimated wires leaves long wires on the smallest buffers, and some paths miss setup once
# extracted. The margin covers the few tens of picoseconds by which this timing and sign-off's differ.
run_eco $::env(SDC_FUNC) setup 0.15
