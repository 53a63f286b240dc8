# Crossing bounds of a routed level

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }

read_db $::env(CROSSING_DB)
read_spef $::env(CROSSING_SPEF)

# Keep each bound as the constraints give it, then apply it
# The objects are those the constraints found, so every bound is timed on exactly its own paths.
set bounds {}
rename set_max_delay constraint_set_max_delay
proc set_max_delay {args} {
    lappend ::bounds $args
    uplevel 1 [list constraint_set_max_delay {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
rename set_max_delay {}
rename constraint_set_max_delay set_max_delay
set_propagated_clock [all_clocks]

# Name a group of objects by its first member and its size
proc group_name {objects} {
    if {$objects eq ""} { return "any" }
    set names [lsort [lmap object $objects { get_full_name $object }]]
    set first [lindex $names 0]
    return [expr {[llength $names] > 1 ? "$first (+[expr {[llength $names] - 1}])" : $first}]
}

# Time every bound on its own paths
set report [open $::env(CROSSING_REPORT) w]
puts $report "level $design mode $::env(CROSSING_MODE) corner $corner"
set index 0
foreach bound $bounds {
    incr index
    set limit ""
    set from {}
    set to {}
    for {set i 0} {$i < [llength $bound]} {incr i} {
        set word [lindex $bound $i]
        switch -- $word {
            -from { set from [lindex $bound [incr i]] }
            -to { set to [lindex $bound [incr i]] }
            -ignore_clock_latency - -reset_path { }
            default {
                if {[string is double -strict $word]} { set limit $word } else { error "bound $index: option $word is not read here" }
            }
        }
    }
    if {$limit eq "" || ($from eq "" && $to eq "")} { error "bound $index has no limit, or neither -from nor -to" }
    set ends {}
    if {$from ne ""} { lappend ends -from $from }
    if {$to ne ""} { lappend ends -to $to }
    set paths [find_timing_paths {*}$ends -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set count [llength $paths]
    if {$count == 0} {
        puts $report [format "bound %d\t%s\t%s\t%s\t0\tnone" $index $limit [group_name $from] [group_name $to]]
    } else {
        puts $report [format "bound %d\t%s\t%s\t%s\t%d\t%.3f" $index $limit [group_name $from] [group_name $to] $count $worst]
    }
}
puts $report "bounds $index"
close $report
log_step "timed $index bounds of $design in $::env(CROSSING_MODE) mode at the $corner corner"
