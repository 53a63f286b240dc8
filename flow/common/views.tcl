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
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set estimate $::env(FLOW_DIR)/$design/clock_estimate.tcl
if {[file exists $estimate]} { source $estimate }
estimate_parasitics -placement

set mode $::env(VIEW_MODE)
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib
log_step "wrote $view_dir/$name.lib"
