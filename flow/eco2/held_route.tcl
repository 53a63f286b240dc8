# Tie nets routed with every other wire held

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/eco/start_layout.tcl
source $::env(FLOW_DIR)/eco2/route_changes.tcl

# Work from the spares stage's DEF, since the router crashes on held wires in a session read from a database
read_def $::env(SPARES_DEF)
read_start_layout $::env(START_LAYOUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Find the tie nets: the only nets whose pins changed since the start
set tie_nets {}
foreach net [concat [nets_with_new_pins] [nets_on_changed_cells]] {
    dict set tie_nets [$net getName] $net
}
set strangers [lsearch -all -inline -not [dict keys $tie_nets] spare_*]
if {[llength $strangers]} { error "[llength $strangers] nets other than tie nets changed pins: [lrange $strangers 0 9]" }
dict for {name net} $tie_nets {
    if {[$net getWire] ne "NULL"} { error "tie net $name is already wired" }
}
log_step "[dict size $tie_nets] tie nets to route"

# Hold every other wired net as special wiring with its own shapes
# The router moves neighbours and clock trunks even where their wires are fixed or dont_touch, while
# special wiring is an obstacle to it.
# Nets named in the release file, which an earlier round found in the way of a tie net, are left free.
set released {}
if {[info exists ::env(RELEASE_FILE)] && [file exists $::env(RELEASE_FILE)]} {
    set file [open $::env(RELEASE_FILE)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} { dict set released $name 1 }
    }
    close $file
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $released [$net getName]]} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
log_step "held $held nets in $held_shapes shapes, [dict size $released] released"

# Route the tie nets as the release's route stage did, with its reserve on the lower layers
set top_layer [dict get {eom_channel Metal5 shaula_eom TopMetal1} $design]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -verbose
set unguided {}
dict for {name net} $tie_nets {
    if {![llength [$net getGuides]]} { lappend unguided $name }
}
if {[llength $unguided]} { error "no global route for [llength $unguided] tie nets: [lrange $unguided 0 9]" }

set drc_report $reports/eco2_route_held_drc.rpt
set started [clock seconds]
log_step "detailed route"
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
log_step "detailed route took [expr {[clock seconds] - $started}] s"

# Name the nets that stand in the way of a tie net, for the next round to release
# A clock net is never released, so that the clock trees keep their wires.
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type:} $text]
if {!$violations && [string trim $text] ne ""} { error "no violation count in the non-empty $drc_report" }
if {$violations} {
    set blocking {}
    foreach violation [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox = [^\n]*} $text] {
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
            if {[string match spare_* $name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "no net $name, named in $drc_report" }
            if {[$net getSigType] ni {POWER GROUND}} { lappend names $net }
        }

        # Where only the supply or a cell stands in the way, free the held nets within 2 um but clock nets
        if {![llength $names] && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $violation -> x0 y0 x1 y1]} {
            set dbu [$block getDefUnits]
            set box [list [expr {round(($x0 - 2) * $dbu)}] [expr {round(($y0 - 2) * $dbu)}] [expr {round(($x1 + 2) * $dbu)}] [expr {round(($y1 + 2) * $dbu)}]]
            foreach net [$block getNets] {
                if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                foreach special [$net getSWires] {
                    foreach shape [$special getWires] {
                        if {[$shape xMax] >= [lindex $box 0] && [$shape xMin] <= [lindex $box 2] \
                            && [$shape yMax] >= [lindex $box 1] && [$shape yMin] <= [lindex $box 3]} {
                            if {![is_clock_net $net]} { lappend names $net }
                            break
                        }
                    }
                }
            }
        }
        foreach net $names {
            if {[is_clock_net $net]} { error "clock net [$net getName] stands in the way of a tie net" }
            dict set blocking [$net getName] 1
        }
    }
    set file [open $build/eco2_release_next.txt w]
    puts $file [join [lsort -unique [concat [dict keys $released] [dict keys $blocking]]] \n]
    close $file
    error "$violations router violations, with [dict size $blocking] held nets in the way: [dict keys $blocking]"
}

# Check that every tie net is wired and the held wires are still the start's
set unrouted {}
dict for {name net} $tie_nets {
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "[llength $unrouted] tie nets without wire: [lrange $unrouted 0 9]" }
set rewired {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { lappend rewired [$net getName] }
}
if {[llength $rewired]} { error "[llength $rewired] held nets got regular wire: [lrange $rewired 0 9]" }

# Write the tie nets' wires alone
# The held wires go, since some of their patches cannot be written as special wiring.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
log_step "writing $::env(HELD_DEF)"
write_def $::env(HELD_DEF)
