# Channel scan port budgets

# Each scan port counts from the mean arrival of its chain's clock, and from the falling edge where
# the falling-edge capture flops stand at the head of an rxclk chain. Layout stitches the chains, so
# a port that reaches no flop yet is left out. The mode sets the budgets: scan_input_min,
# scan_input_max, scan_output_min and scan_output_max.

# Find the clock and edge of the flop at a port's end of its chain
proc chain_clock {pins} {
    foreach pin $pins {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {![get_property $other is_register_clock]} continue
            set clocks [get_property $other clocks]
            if {![llength $clocks]} continue
            set clock [get_name [lindex $clocks 0]]
            # Find a falling-edge flop by its rising clock edge, which comes half a period after its falling one.
            if {[get_property $other arrival_max_rise] > [get_property $other arrival_max_fall]} {
                return [list $clock -clock_fall]
            }
            return [list $clock]
        }
    }
    return ""
}

# Scan inputs
foreach port [get_ports {scan_in[*]}] {
    set found [chain_clock [get_fanout -from $port -endpoints_only -flat]]
    if {$found eq ""} continue
    set outside [concat [at_mean_arrival [lindex $found 0]] [lrange $found 1 end]]
    set_input_delay {*}$outside -max $scan_input_max $port
    set_input_delay {*}$outside -min $scan_input_min $port
}

# Scan outputs
foreach port [get_ports {scan_out[*]}] {
    set found [chain_clock [get_fanin -to $port -startpoints_only -flat]]
    if {$found eq ""} continue
    set outside [concat [at_mean_arrival [lindex $found 0]] [lrange $found 1 end]]
    set_output_delay {*}$outside -max $scan_output_max $port
    set_output_delay {*}$outside -min $scan_output_min $port
}
