# Flat design of both levels

# Link the top over its four channels
log_step "linking shaula_eom over eom_channel at the $corner corner"
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier shaula_eom
puts $report "input kind=channel_netlist path=$::env(CHANNEL_NETLIST)"
puts $report "input kind=top_netlist path=$::env(TOP_NETLIST)"

# Read the parasitics of the top and of each channel
log_step "reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
puts $report "input kind=top_spef path=$::env(TOP_SPEF)"
set channels {}
foreach spef $::env(CHANNEL_SPEFS) {
    set instance u_channel[llength $channels]
    log_step "reading $spef into $instance"
    read_spef -path $instance $spef
    puts $report "input kind=channel_spef instance=$instance path=$spef"
    lappend channels $instance
}
if {[llength $channels] != 4} { error "expected four channel parasitics files, got [llength $channels]" }

# Count drivers that have loads but no parasitics
# The write ports' read data of the two-port SRAMs and a few dangling gates have no net to annotate.
proc count_unannotated {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set loaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        incr unannotated
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
            incr loaded
            log_step "no parasitics on the loaded net of $name"
        }
    }
    return [list $unannotated $loaded]
}

# Apply the channel's crossing exceptions inside each placement
# The layout tool's current_instance does not narrow object searches, so while the channel's file is
# read, get_cells and get_pins put the instance in front of every plain pattern. Each exception
# names the channel's own cells or pins on at least one side, and its clocks are the flat design's:
# cclk or sclk on the control side, and the channel's own rxclk or sclk on the sample side.
proc instance_search {command arguments} {
    if {[llength $arguments] == 1 && ![string match -* [lindex $arguments 0]]} {
        set arguments [list [lmap pattern [lindex $arguments 0] { string cat $::crossing_instance / $pattern }]]
    }
    return [uplevel 2 [list $command {*}$arguments]]
}

proc apply_channel_crossings {sdc control sample_clocks} {
    rename get_cells flat_get_cells
    rename get_pins flat_get_pins
    proc get_cells {args} { return [instance_search flat_get_cells $args] }
    proc get_pins {args} { return [instance_search flat_get_pins $args] }
    foreach instance $::channels sample $sample_clocks {
        set ::crossing_instance $instance
        set ::control_clock $control
        set ::sample_clock $sample
        read_sdc $sdc
        puts $::report "input kind=channel_crossings instance=$instance path=$sdc"
        log_step "read the crossing exceptions of $instance on $control and $sample"
    }
    rename get_cells {}
    rename get_pins {}
    rename flat_get_cells get_cells
    rename flat_get_pins get_pins
}
