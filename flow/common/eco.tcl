# Setup ECO on a routed level, functional mode at the slow corner

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl

# Mend slew and capacitance on the extracted wires first
# A net from the logic above an SRAM row to the pin channel below it detours through a corridor,
# which no estimate before routing showed: a nand3_1 drove it with a 2.66 ns edge.
# Where ECO_KEEP names cells by a pattern, such as the output hold cells of an ECO, the round leaves
# them as they are.
proc keep_and_mend {} {
    if {[info exists ::env(ECO_KEEP)]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $::env(ECO_KEEP) [$inst getName]]} { $inst setDoNotTouch 1 }
        }
    }
    repair_design {*}$::repair_design_options
}
set ::eco_extra_steps keep_and_mend

# Repair on estimated wires leaves long wires on the smallest buffers, and some paths miss setup once
# extracted. The margin covers the few tens of picoseconds by which this timing and sign-off's differ.
run_eco $::env(SDC_FUNC) setup 0.15
