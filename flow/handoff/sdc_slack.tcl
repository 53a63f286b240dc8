# Slack of a routed level under one set of constraints

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
read_spef $::env(MODE_SPEF)
read_sdc $::env(MODE_SDC)
read_spef $::env(MODE_SPEF)

# Find the worst slack of the paths that one option selects
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return "none" }
    return [format "%.4f" [get_property [lindex $paths 0] slack]]
}

# Report worst slack in the level, from its inputs and to its outputs
set out [open $::env(SLACK_OUT) w]
puts $out "setup [worst max]"
puts $out "hold [worst min]"
puts $out "input_setup [worst max -from [all_inputs]]"
puts $out "input_hold [worst min -from [all_inputs]]"
puts $out "output_setup [worst max -to [all_outputs]]"
puts $out "output_hold [worst min -to [all_outputs]]"
close $out
log_step "slack under $::env(MODE_SDC): [join [split [exec cat $::env(SLACK_OUT)] \n] {, }]"
