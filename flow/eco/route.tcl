# Incremental route of the ECO

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/common/eco_steps.tcl
source $::env(FLOW_DIR)/eco/start_layout.tcl

read_db $::env(INPUT_DB)
apply_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_start_layout $::env(START_LAYOUT)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route as the level's route stage did, up to its top layer with the reserve on the lower layers
set top_layer [dict get {eom_channel Metal5 shaula_eom TopMetal1} $design]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# Find the nets whose pins changed since the start, or that reach a new or moved cell
set touched {}
foreach net [concat [nets_with_new_pins] [nets_on_changed_cells]] {
    dict set touched [$net getName] $net
}
log_step "[dict size $touched] nets with new pins or cells: [lrange [dict keys $touched] 0 19]"

# Route them again globally
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set unguided {}
dict for {name net} $touched {
    if {[llength [concat [$net getITerms] [$net getBTerms]]] > 1 && ![llength [$net getGuides]]} { lappend unguided $name }
}
if {[llength $unguided]} { error "no global route for [llength $unguided] nets: [lrange $unguided 0 9]" }

# Legalize the cells that a repair added, with every other cell locked
proc legalize_new_cells {before} {
    set locked [lock_unchanged $before]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

# Protect gates on the new global routes with diodes
set antenna_nets [check_antennas]
log_step "antenna nets on global routes: $antenna_nets"
if {$antenna_nets} {
    set before [placement_snapshot]
    repair_antennas sg13g2_antennanp -ratio_margin 20
    legalize_new_cells $before
}

# Fill the rows again, with plain fill cells as the release did
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail, with the release's settings
set drc_report $reports/eco_route_drc.rpt
set started [clock seconds]
log_step "detailed route"
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
log_step "detailed route took [expr {[clock seconds] - $started}] s"

# Repair antennas left after routing and route again, a few rounds at most
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas]
    log_step "antenna nets after routing: $antenna_nets"
    if {!$antenna_nets} break
    remove_fillers
    set before [placement_snapshot]
    repair_antennas sg13g2_antennanp -ratio_margin 20
    legalize_new_cells $before
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set started [clock seconds]
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
    log_step "antenna round $round: detailed route took [expr {[clock seconds] - $started}] s"
}
if {$antenna_nets} { error "$antenna_nets antenna nets after three rounds of repair" }

# Count the router's violations from its report
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type:} $text]
if {!$violations && [string trim $text] ne ""} { error "no violation count in the non-empty $drc_report" }

# Count signal nets with two pins or more and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [llength [concat [$net getITerms] [$net getBTerms]]]
    if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# Compare the layout with the start
lassign [layout_changes] changes lists
set summary [open $reports/eco_route.txt w]
puts $summary "nets touched [dict size $touched]"
dict for {key value} $changes {
    puts $summary "[string map {_ { }} $key] $value"
}
puts $summary "router violations $violations"
puts $summary "unrouted nets [llength $unrouted]"
puts $summary "antenna nets $antenna_nets"
close $summary
log_step "ECO route: [join [split [string trim [exec cat $reports/eco_route.txt]] \n] {, }]"
foreach name [dict get $lists cells_moved] { log_step "moved: $name" }

if {$violations} { error "$violations router violations, listed in $drc_report" }
if {[llength $unrouted]} { error "[llength $unrouted] unrouted nets: [lrange $unrouted 0 9]" }
set move_neighbours [expr {[info exists ::env(ECO_MOVE_NEIGHBOURS)] && $::env(ECO_MOVE_NEIGHBOURS)}]
if {([dict get $changes cells_moved] && !$move_neighbours) || [dict get $changes cells_resized]} {
    error "[dict get $changes cells_moved] cells of the start moved and [dict get $changes cells_resized] changed master"
}

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
