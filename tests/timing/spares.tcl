# Unused spare cells

# A spare counts as unused only while its name starts with spare_, every input sits on a net that a
# tie cell alone drives, and no output reaches a load. A spare wired into the logic fails one of these
# and is then timed and judged like any other cell.
proc is_tie_net {net} {
    if {$net eq "" || $net eq "NULL"} { return 0 }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers] || [llength [get_ports -quiet -of_objects $net]]} { return 0 }
    foreach driver $drivers {
        if {![regexp {^sg13g2_tie(lo|hi)$} [get_property [get_cells -of_objects $driver] ref_name]]} { return 0 }
    }
    return 1
}

# Any pin on an output's net but the output itself is taken for a load
proc drives_load {net} {
    if {$net eq "" || $net eq "NULL"} { return 0 }
    if {[llength [get_ports -quiet -of_objects $net]]} { return 1 }
    return [expr {[llength [get_pins -quiet -of_objects $net]] > 1}]
}

proc spare_kind {master} {
    switch -regexp -- $master {
        {^sg13g2_s?dfr} { return flops }
        {^sg13g2_dlygate} { return delay_cells }
        {^sg13g2_buf_} { return buffers }
        {^sg13g2_antenna} { return diodes }
        default { return logic_cells }
    }
}

# Find the unused spares of the linked design: a dict from full name to kind
proc unused_spares {} {
    set spares [dict create]
    foreach cell [get_cells -quiet -hierarchical spare_*] {
        if {![string match spare_* [get_name $cell]]} continue
        set unused 1
        set inputs 0
        foreach pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                incr inputs
                if {![is_tie_net $net]} { set unused 0 }
            } elseif {[drives_load $net]} {
                set unused 0
            }
        }
        if {$unused && $inputs} { dict set spares [get_full_name $cell] [spare_kind [get_property $cell ref_name]] }
    }
    return $spares
}

# Write the count of unused spares by kind as one report line
proc spare_line {spares} {
    set counts [dict create flops 0 delay_cells 0 buffers 0 logic_cells 0 diodes 0]
    dict for {name kind} $spares { dict incr counts $kind }
    set line "spares unused=[dict size $spares]"
    dict for {kind count} $counts { append line " $kind=$count" }
    return $line
}
