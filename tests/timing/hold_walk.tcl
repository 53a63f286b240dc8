# Hold cell walk

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set output [open $::env(HOLD_OUT) w]
set mode $::env(HOLD_MODE)

# Tell buffers and delay cells by their masters
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc is_delay {master} {
    return [string match sg13g2_dlygate* [$master getName]]
}

# Take the hold cells that an ECO names its own way, whatever their masters
set extra_names [expr {[info exists ::env(HOLD_EXTRA_NAMES)] ? $::env(HOLD_EXTRA_NAMES) : ""}]
proc is_extra {name} {
    return [expr {$::extra_names ne "" && [regexp $::extra_names $name]}]
}

# List the buffers and delay cells of a stage, for the provenance of each cell
if {$mode eq "list"} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_buffer $master] && ![regexp {^hold[0-9]+$} [$inst getName]] && ![is_extra [$inst getName]]} continue
        puts $output "inst\t[$inst getName]\t[$master getName]"
        incr count
    }
    puts $output "end\t$count"
    close $output
    log_step "listed $count buffers and delay cells of $::env(HOLD_DB)"
    exit
}

puts $output "database\t$::env(HOLD_DB)"

# Time the level in functional mode, which gives each register its clock
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Write the area of every master in use
set dbu [$block getDbUnitsPerMicron]
set used {}
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![dict exists $used $name]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $output [format "master\t%s\t%s\t%.4f\t%d" $name [$master getType] $area [dict get $used $name]]
    }
}

# Join the names of timing objects
proc names_of {objects} {
    set names {}
    foreach object $objects { lappend names [get_full_name $object] }
    return [join $names ,]
}

# Describe a sink pin: its cell, its library pin, the capture clock of a register and the launch clocks that reach it
proc sink_line {cell pin via} {
    set launch [names_of [get_property $pin clock_domains]]
    if {[get_property $pin is_port]} {
        return "sink\t$cell\tport\t[get_full_name $pin]\t-\t-\t-\t$launch\t$via"
    }
    set inst [get_cells -of_objects $pin]
    set capture {}
    foreach other [get_pins -of_objects $inst] {
        if {[get_property $other is_register_clock]} {
            lappend capture [names_of [get_property $other clocks]]
        }
    }
    set capture [join [lsort -unique [lsearch -all -inline -not [split [join $capture ,] ,] {}]] ,]
    return "sink\t$cell\tpin\t[get_full_name $inst]\t[get_property $pin lib_pin_name]\t[get_property $inst ref_name]\t$capture\t$launch\t$via"
}

# Follow a net forward through buffers and delay cells to the pins that take the signal
proc sink_pins {net visited} {
    upvar $visited seen
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        if {[is_buffer $master]} {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} { lappend found {*}[sink_pins $next seen] }
            continue
        }
        lappend found [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    return $found
}

# Follow a net back through buffers and delay cells to the pin or port that drives it
proc driver_of {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set source $iterm }
        }
        if {$source eq ""} { return {none -} }
        set inst [$source getInst]
        if {![is_buffer [$inst getMaster]]} {
            return [list pin "[$inst getName]/[[$source getMTerm] getName]" [[$inst getMaster] getName]]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return {none -} }
    }
    return {none -}
}

# List the unused spares, which are not walked
source tests/timing/spares.tcl
set spares [unused_spares]
dict for {name kind} $spares {
    set master [[$block findInst $name] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $output [format "spare\t%s\t%s\t%.4f\t%s" $name [$master getName] $area $kind]
}

# Walk every hold cell, delay cell and sclk leg to its driver and sinks
# A sink on combinational logic stands for the timing endpoints behind it, which are written in its place.
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $spares $name]} continue
    if {![regexp {^(hold|sclk_leg_delay)[0-9]+$} $name] && ![is_delay $master] && ![is_extra $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $output [format "cell\t%s\t%s\t%.4f" $name [$master getName] $area]
    incr count

    set input [$inst findITerm A]
    set driver {none -}
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set driver [driver_of [$input getNet]] }
    puts $output "driver\t$name\t[join $driver \t]"

    set sinks {}
    set out [$inst findITerm X]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set seen [dict create $name 1]
        set sinks [sink_pins [$out getNet] seen]
    }
    foreach sink $sinks {
        lassign $sink kind target
        if {$kind eq "port"} {
            puts $output [sink_line $name [get_ports $target] -]
            continue
        }
        set pin [sta::find_pin $target]
        if {$pin eq ""} { error "no timing pin $target" }
        set sink_inst [get_cells -of_objects $pin]
        set sink_master [[$block findInst [get_full_name $sink_inst]] getMaster]
        set register 0
        foreach other [get_pins -of_objects $sink_inst] {
            if {[get_property $other is_register_clock]} { set register 1 }
        }
        if {$register || [$sink_master isBlock]} {
            puts $output [sink_line $name $pin -]
            continue
        }
        set ends [get_fanout -from $pin -endpoints_only -flat]
        if {![llength $ends]} { puts $output "sink\t$name\tloose\t$target\t-\t-\t-\t-\t-" }
        foreach end $ends {
            puts $output [sink_line $name $end $target]
        }
    }
}
puts $output "end\t$count"
close $output
log_step "walked $count hold cells, delay cells and sclk legs of $::env(HOLD_DB), [dict size $spares] unused spares set aside"
