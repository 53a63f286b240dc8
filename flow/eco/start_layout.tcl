# ECO start layout

# Wire of a net in a few figures, enough to tell a rerouted net from an untouched one
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Record every cell's master and place, and every signal net's pins and wire
proc write_start_layout {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $out [list cell [$inst getName] [is_fill $inst] {*}[cell_place $inst]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $out [list net [$net getName] [net_pins $net] [wire_signature $net]]
    }
    close $out
}

# Read the record into ::start_cells, ::start_fill and ::start_nets
proc read_start_layout {file} {
    set ::start_cells {}
    set ::start_fill {}
    set ::start_nets {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "cell"} {
            lassign $line kind name fill master x y orient
            if {$fill} {
                dict set ::start_fill $name [list $master $x $y $orient]
            } else {
                dict set ::start_cells $name [list $master $x $y $orient]
            }
        } elseif {[lindex $line 0] eq "net"} {
            dict set ::start_nets [lindex $line 1] [lrange $line 2 3]
        } else {
            error "unreadable line in $file: $line"
        }
    }
    close $in
    if {![dict size $::start_cells] || ![dict size $::start_nets]} {
        error "no cells or nets in $file"
    }
}

# Signal nets whose pins differ from the start, new nets among them
proc nets_with_new_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::start_nets $name] || [lindex [dict get $::start_nets $name] 0] ne [net_pins $net]} {
            lappend nets $net
        }
    }
    return $nets
}

# Signal nets on cells that are new or stand elsewhere than at the start
proc nets_on_changed_cells {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [cell_place $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    return $nets
}

# Count the changes from the start: cells added, removed, moved and resized, and nets rerouted
proc layout_changes {} {
    set changes {cells_added 0 cells_removed 0 cells_moved 0 cells_resized 0 fill_changed 0 nets_added 0 nets_removed 0 nets_rerouted 0}
    set lists {cells_added {} cells_removed {} cells_moved {} cells_resized {}}
    set seen {}
    set fill_seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set place [cell_place $inst]
        if {[is_fill $inst]} {
            if {![dict exists $::start_fill $name] || [dict get $::start_fill $name] ne $place} { dict incr changes fill_changed }
            dict set fill_seen $name 1
            continue
        }
        dict set seen $name 1
        if {![dict exists $::start_cells $name]} {
            dict lappend lists cells_added $name
            continue
        }
        set start [dict get $::start_cells $name]
        if {[lrange $start 1 end] ne [lrange $place 1 end]} { dict lappend lists cells_moved $name }
        if {[lindex $start 0] ne [lindex $place 0]} { dict lappend lists cells_resized $name }
    }
    foreach name [dict keys $::start_cells] {
        if {![dict exists $seen $name]} { dict lappend lists cells_removed $name }
    }
    foreach name [dict keys $::start_fill] {
        if {![dict exists $fill_seen $name]} { dict incr changes fill_changed }
    }
    set net_seen {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        dict set net_seen $name 1
        if {![dict exists $::start_nets $name]} {
            dict incr changes nets_added
            dict incr changes nets_rerouted
        } elseif {[lindex [dict get $::start_nets $name] 1] ne [wire_signature $net]} {
            dict incr changes nets_rerouted
        }
    }
    foreach name [dict keys $::start_nets] {
        if {![dict exists $net_seen $name]} { dict incr changes nets_removed }
    }
    dict for {key names} $lists {
        dict set changes $key [llength $names]
    }
    return [list $changes $lists]
}
