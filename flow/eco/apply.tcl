# Logic ECO on the routed top

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl
source $::env(FLOW_DIR)/eco/start_layout.tcl

# Name new cells and nets after the ECO
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]

# Take tcllib from the system's Tcl, whose search path the layout tool does not share
if {[catch {package require json}]} {
    lappend auto_path {*}[exec tclsh << {puts $auto_path}]
    package require json
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports

# Record the start, which later stages compare with
write_start_layout $::env(START_LAYOUT)
read_start_layout $::env(START_LAYOUT)
set before [placement_snapshot]
log_step "start layout: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the edits
set file [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $file]]
close $file
foreach key {add_cells add_nets connect disconnect remove_cells remove_nets} {
    if {![dict exists $edits $key]} { dict set edits $key {} }
}
foreach key [dict keys $edits] {
    if {$key ni {add_cells add_nets connect disconnect remove_cells remove_nets}} { error "unknown edit $key in $::env(ECO_EDITS)" }
}
log_step [format "edits: %d cells to add, %d to remove, %d nets to add, %d to remove, %d pins to connect, %d to disconnect" \
    [llength [dict get $edits add_cells]] [llength [dict get $edits remove_cells]] [llength [dict get $edits add_nets]] \
    [llength [dict get $edits remove_nets]] [llength [dict get $edits connect]] [llength [dict get $edits disconnect]]]

# Find an instance or net by its netlist name, whose brackets the database escapes
proc find_object {kind name} {
    set name [string trim [regsub {^\\} $name {}]]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [[ord::get_db_block] find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "no [string tolower $kind] $name in the database"
}

proc find_pin {instance pin} {
    set iterm [[find_object Inst $instance] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $instance" }
    return $iterm
}

# Check a new name
proc check_new_name {kind name} {
    if {![string match ${::eco_prefix}_* $name]} { error "new $kind $name does not start with ${::eco_prefix}_" }
    if {[[ord::get_db_block] find[string totitle $kind] $name] ne "NULL"} { error "$kind $name is already in the database" }
}

# Disconnect pins
foreach entry [dict get $edits disconnect] {
    lassign $entry instance pin
    set iterm [find_pin $instance $pin]
    if {[$iterm getNet] eq "NULL"} { error "pin $instance/$pin is not connected" }
    $iterm disconnect
}

# Centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove cells and nets
# Each removed cell's centre is kept, so that a new cell can be placed near the one that it replaces.
set removed {}
set removed_count 0
foreach name [dict get $edits remove_cells] {
    set inst [find_object Inst $name]
    dict set removed $name [centre $inst]
    dict set removed [$inst getName] [centre $inst]
    odb::dbInst_destroy $inst
    incr removed_count
}
foreach name [dict get $edits remove_nets] {
    set net [find_object Net $name]
    set pins [llength [concat [$net getITerms] [$net getBTerms]]]
    if {$pins} { error "net $name still has $pins pins once the edits' cells and pins are off it" }
    odb::dbNet_destroy $net
}

# Add nets and cells
foreach name [dict get $edits add_nets] {
    check_new_name net $name
    odb::dbNet_create $block $name
}
set added {}
set anchored {}
foreach cell [dict get $edits add_cells] {
    set name [dict get $cell name]
    if {[dict exists $cell register] && [dict get $cell register]} {
        # A new register keeps its name from synthesis, with brackets escaped as the database has them
        set name [string map {[ \\[ ] \\]} $name]
        if {[$block findInst $name] ne "NULL"} { error "register $name is already in the database" }
    } else {
        check_new_name inst $name
    }
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "no master [dict get $cell master] for $name" }
    set inst [odb::dbInst_create $block $master $name]
    dict set added $name [expr {[dict exists $cell near] ? [dict get $cell near] : {}}]
    if {[dict exists $cell anchor] && [dict get $cell anchor]} { dict set anchored $name 1 }
}

# Connect pins
# A pin still on another net is moved, and the log names it, since the edits should have freed it.
foreach entry [dict get $edits connect] {
    lassign $entry instance pin net_name
    set iterm [find_pin $instance $pin]
    set net [find_object Net $net_name]
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        log_step "moving $instance/$pin from [$old getName] to [$net getName]"
        $iterm disconnect
    }
    $iterm connect $net
}

# Check that every signal pin of a new cell is connected
foreach name [dict keys $added] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} { error "input $name/[[$iterm getMTerm] getName] is left open" }
    }
}

# Mean of a list of points, or nothing
proc mean_of {points} {
    if {![llength $points]} { return {} }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]]
}

# Centres of the placed instances in a list
proc placed_centres {instances} {
    set points {}
    foreach inst $instances {
        if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} { lappend points [centre $inst] }
    }
    return $points
}

# Other cells on the signal nets of a cell
proc neighbours_of {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock]} { lappend cells [$other getInst] }
        }
    }
    return [lsort -unique $cells]
}

# Put a cell with its centre on a point, ready for the legalizer
proc place_at {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Centre of the changed unit's cells, for new cells without a placed neighbour
set home [expr {[info exists ::env(ECO_HOME)] ? $::env(ECO_HOME) : "u_apb"}]
set apb_cells {}
foreach inst [$block getInsts] {
    if {[string match $home.* [$inst getName]]} { lappend apb_cells $inst }
}
set apb_centre [mean_of [placed_centres $apb_cells]]
if {$apb_centre eq ""} { error "no placed $home cells" }

# Start each new cell at the centre of the cells that it is near, or else of those on its nets
# A cell named near a removed cell takes that cell's old centre. Cells whose only neighbours are new
# wait for those; what is left starts at the unit's centre.
set targets {}
for {set round 0} {$round < 10} {incr round} {
    set placed 0
    dict for {name near} $added {
        if {[dict exists $targets $name]} continue
        set inst [$block findInst $name]
        set points {}
        foreach other $near {
            if {[dict exists $removed $other]} {
                lappend points [dict get $removed $other]
            } else {
                lappend points {*}[placed_centres [list [find_object Inst $other]]]
            }
        }
        if {![llength $near]} { set points [placed_centres [neighbours_of $inst]] }
        set target [mean_of $points]
        if {$target eq ""} continue
        place_at $inst $target
        dict set targets $name $target
        incr placed
    }
    if {!$placed} break
}
dict for {name near} $added {
    if {[dict exists $targets $name]} continue
    place_at [$block findInst $name] $apb_centre
    dict set targets $name $apb_centre
    log_step "$name has no placed neighbour, put at $home's centre"
}

# Pull each new cell to the weighted mean of the other pins on its nets
# Placed by its near lists alone, a chain of new logic zigzagged across u_apb, which spans 1.8 mm of
# the south strip, and its smallest gates drove up to 1.1 mm of wire each. Each net counts
# 1/(pins - 1), and clock nets and nets of more than 24 pins count not at all, so that resets and
# scan enables do not pull. Sweeps stop once no cell moves by a micron. A buffer that takes the new
# loads of an existing net is anchored and stays at the net's driver.
# Keep the targets off the macros where ECO_OFF_MACROS is set
# A target that the pull puts over an SRAM moves to the SRAM's nearest edge, so that a chain of new
# logic stays on one side of it instead of being split across it by the legalizer.
set macro_boxes {}
if {[info exists ::env(ECO_OFF_MACROS)] && $::env(ECO_OFF_MACROS)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc off_macros {point} {
    global macro_boxes
    lassign $point x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

set pulls {}
dict for {name near} $added {
    set inst [$block findInst $name]
    set terms {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend others $other }
        }
        set count [expr {[llength $others] + [llength [$net getBTerms]]}]
        if {$count < 1 || $count > 24} continue
        set fixed {}
        set movable {}
        foreach other $others {
            set other_name [[$other getInst] getName]
            if {[dict exists $added $other_name]} {
                lappend movable $other_name
            } else {
                set box [$other getBBox]
                lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lappend terms [list [expr {1.0 / $count}] $fixed $movable]
    }
    dict set pulls $name $terms
}
for {set sweep 1} {$sweep <= 200} {incr sweep} {
    set largest 0.0
    dict for {name terms} $pulls {
        if {[dict exists $anchored $name]} continue
        set weight 0.0
        set x 0.0
        set y 0.0
        foreach term $terms {
            lassign $term share fixed movable
            foreach point $fixed {
                set x [expr {$x + $share * [lindex $point 0]}]
                set y [expr {$y + $share * [lindex $point 1]}]
                set weight [expr {$weight + $share}]
            }
            foreach other $movable {
                set point [dict get $targets $other]
                set x [expr {$x + $share * [lindex $point 0]}]
                set y [expr {$y + $share * [lindex $point 1]}]
                set weight [expr {$weight + $share}]
            }
        }
        if {$weight == 0.0} continue
        set point [off_macros [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]]
        set old [dict get $targets $name]
        set largest [expr {max($largest, abs([lindex $point 0] - [lindex $old 0]) + abs([lindex $point 1] - [lindex $old 1]))}]
        dict set targets $name $point
    }
    if {$largest < $dbu} break
}
dict for {name target} $targets {
    place_at [$block findInst $name] $target
}
log_step [format "new cells pulled to their nets in %d sweeps" $sweep]

# Legalize the new cells alone
# Fill goes first, and the route stage fills the rows again. Every other cell is locked, so the
# legalizer takes only free sites. Where ECO_MOVE_NEIGHBOURS is set, the cells of the start stay free
# and the legalizer moves neighbours aside, so that new logic in a crowded region lands at its targets.
remove_fillers
set move_neighbours [expr {[info exists ::env(ECO_MOVE_NEIGHBOURS)] && $::env(ECO_MOVE_NEIGHBOURS)}]
set locked [expr {$move_neighbours ? {} : [lock_unchanged $before]}]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
log_step "[dict size $added] new cells legalized around [llength $locked] locked cells"

# Clock each new register from the nearest leaf of its own clock tree that has room for one more sink
# The netlist patch clocks a new register like a register of a similar name, whose leaf can stand far
# from where the register lands. A leaf drives at most 8 sinks, the Liberty's fanout limit.
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(_.*)$} [$net getName] -> tree]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    dict lappend leaves $tree [list $net [centre $driver]]
}
foreach cell [dict get $edits add_cells] {
    if {!([dict exists $cell register] && [dict get $cell register])} continue
    set inst [find_object Inst [dict get $cell name]]
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    if {![regexp {^clknet_leaf_\d+_(_.*)$} [$old getName] -> tree]} continue
    set here [centre $inst]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $tree] {
        lassign $leaf net point
        set sinks [expr {[llength [$net getITerms]] - 1 - ($net eq $old ? 1 : 0)}]
        if {$sinks >= 8} continue
        set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne $old} {
        $clock_pin disconnect
        $clock_pin connect $best
        log_step [format "%s clocked from %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}

# Report how far each new cell stands from its target
set report [open $build/reports/eco_logic_placement.txt w]
set farthest 0.0
dict for {name target} $targets {
    set box [[$block findInst $name] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $target 0]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $target 1])) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%s %s at %.2f %.2f, %.2f um from its target" $name [[[$block findInst $name] getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $distance]
}
close $report
log_step [format "new cells stand up to %.2f um from their targets" $farthest]

# Fail if any cell of the start moved or changed master
set moved 0
dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_fill $inst]} continue
    if {[cell_place $inst] ne $place} {
        log_step "moved: $name from $place to [cell_place $inst]"
        incr moved
    }
}
if {$moved && !$move_neighbours} { error "$moved cells of the start moved" }
log_step "$moved cells of the start moved"

# Join the supplies and check every new cell's
global_connect
dict for {name target} $targets {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin $name/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

set summary [open $build/reports/eco_logic.txt w]
puts $summary "cells added [dict size $added]"
puts $summary "cells removed $removed_count"
puts $summary "cells moved $moved"
puts $summary "nets added [llength [dict get $edits add_nets]]"
puts $summary "nets removed [llength [dict get $edits remove_nets]]"
puts $summary "nets with new pins [llength [nets_with_new_pins]]"
close $summary
log_step "logic ECO: [join [split [string trim [exec cat $build/reports/eco_logic.txt]] \n] {, }]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
