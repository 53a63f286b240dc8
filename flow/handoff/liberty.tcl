# Timing view of a routed level at one corner

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
read_db $::env(INPUT_DB)

# Time the routed trees on the extracted wires of this corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set name ${design}_$corner
write_timing_model -library_name $name -cell_name $design $::env(VIEW_LIB)
log_step "wrote $::env(VIEW_LIB) at the $corner corner from $::env(VIEW_SDC)"
