# Abstract views

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(INPUT_DB)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Write the LEF abstract, with every used layer closed over the die
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    log_step "wrote $view_dir/$design.lef"
    exit
}

# Time this corner alone, from constraints without driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Take the built trees and extracted wires of a routed level, else the placed level's stand-in
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set_propagated_clock [all_clocks]
    read_routed_parasitics $build/views_wires_$corner.spef $corner
} else {
    set estimate $::env(FLOW_DIR)/$design/clock_estimate.tcl
    if {[file exists $estimate]} { source $estimate }
    estimate_parasitics -placement
}

set name ${design}_$corner
write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib
log_step "wrote $view_dir/$name.lib from a [expr {$routed ? "routed" : "placed"}] level"
