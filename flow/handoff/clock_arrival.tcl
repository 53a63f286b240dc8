# Clock arrivals of a routed level in one mode and corner

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
read_db $::env(INPUT_DB)

# Read the wires again after the constraints, whose port loads would otherwise be timed without them
set ::clock_tree_built 1
read_spef $::env(MODE_SPEF)
read_sdc $::env(MODE_SDC)
read_spef $::env(MODE_SPEF)

# Record the mean early and late arrival of every clock at its rising-edge registers
# Macros and clock gates are left out, as sign-off leaves them out of the mean.
set out [open $::env(ARRIVAL_OUT) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match *lgcp* [get_property $cell ref_name]]} continue
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        log_step "$name clocks no register of this level"
        continue
    }
    set early [expr {$early / $count}]
    set late [expr {$late / $count}]

    # Widen the means to the register nearest sign-off's mean, which the project's constraints count from
    # Where registers spread widely, that register's late arrival can lie past the mean of the late arrivals.
    set target [mean_clock_arrival $name]
    set nearest ""
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match *lgcp* [get_property $cell ref_name]]} continue
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late [get_property $pin arrival_max_rise]
        set distance [expr {abs(($pin_early + $pin_late) / 2.0 - $target)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_early $pin_early
            set nearest_late $pin_late
        }
    }
    set early [expr {min($early, $nearest_early)}]
    set late [expr {max($late, $nearest_late)}]
    puts $out [format "arrival\t%s\t%.4f\t%.4f" $name $early $late]
    log_step [format "%s at the %s corner: %d registers, arrival %.4f early and %.4f late after widening, %.4f by sign-off's mean" \
        $name $corner $count $early $late [mean_clock_arrival $name]]
}

# Record the clock and edge of each scan port's chain end, where the constraints look them up
if {[info commands chain_clock] ne ""} {
    foreach port [get_ports -quiet {scan_in[*]}] {
        set found [chain_clock [get_fanout -from $port -endpoints_only -flat]]
        if {$found ne ""} { puts $out "scan_in\t[get_name $port]\t[lindex $found 0]\t[expr {[llength $found] > 1 ? "fall" : "rise"}]" }
    }
    foreach port [get_ports -quiet {scan_out[*]}] {
        set found [chain_clock [get_fanin -to $port -startpoints_only -flat]]
        if {$found ne ""} { puts $out "scan_out\t[get_name $port]\t[lindex $found 0]\t[expr {[llength $found] > 1 ? "fall" : "rise"}]" }
    }
}
close $out
log_step "wrote $::env(ARRIVAL_OUT)"
