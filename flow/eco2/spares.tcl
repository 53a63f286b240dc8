# Spare cell groups

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/eco/start_layout.tcl

if {![file exists $::env(INPUT_DB)]} { error "no start database $::env(INPUT_DB)" }
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

# Record the start, which later stages compare with
write_start_layout $::env(START_LAYOUT)
read_start_layout $::env(START_LAYOUT)
log_step "start layout: [dict size $::start_cells] cells, [dict size $::start_fill] fill cells, [dict size $::start_nets] nets"

# Take out the fill, whose sites the spares may use
remove_fillers

# Write the rows, cells, macros, blockages and outputs for the plan
set layout_file $build/spare_layout.txt
set out [open $layout_file w]
puts $out "design $design"
puts $out "dbu [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] x y
    puts $out [list row $x $y [$row getSpacing] [$row getSiteCount] [expr {[$box yMax] - [$box yMin]}] [$row getOrient]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out [list macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $out [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        puts $out [list cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $out [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    puts $out [list output [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Signal and clock wires and vias on Metal1 and Metal2, by the lowest metal layer that they hold
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set kind clock }
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {Metal1 Metal2}} { puts $out [list wire $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
}

# Cell widths, and the pins on Metal1 of every cell
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![string match sg13g2_* [$master getName]]} continue
        puts $out [list master [$master getName] [$master getWidth]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
                    puts $out [list pin [$master getName] [$mterm getName] [$box xMin] [$box xMax]]
                }
            }
        }
    }
}
close $out

# Compute the plan
set plan_file $reports/spare_plan.txt
log_step "spare plan"
exec python3 $::env(FLOW_DIR)/eco2/spare_plan.py --layout $layout_file --plan $plan_file >@ stdout 2>@ stderr

# Create the spares, each held as placed
set in [open $plan_file]
set plan [split [string trim [read $in]] \n]
close $in
set spares 0
set tie_nets 0
foreach line $plan {
    switch [lindex $line 0] {
        cell {
            lassign $line kind name master_name x y orient
            if {[$block findInst $name] ne "NULL"} { error "cell $name is already in the database" }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set box [$inst getBBox]
            if {[$box xMin] != $x || [$box yMin] != $y} { error "$name stands at ([$box xMin], [$box yMin]), not at ($x, $y)" }
            incr spares
        }
        net {
            set loads [lassign $line kind name driver pin]
            if {[$block findNet $name] ne "NULL"} { error "net $name is already in the database" }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            foreach terminal [concat [list $driver/$pin] $loads] {
                lassign [split $terminal /] inst_name pin_name
                set iterm [[$block findInst $inst_name] findITerm $pin_name]
                if {$iterm eq "NULL"} { error "no pin $terminal" }
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr tie_nets
        }
        group - worst {}
        default { error "unreadable line in $plan_file: $line" }
    }
}
log_step "created $spares spare cells and $tie_nets tie nets"

# Keep every spare and tie net out of repair, once connected
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Check that every spare input is tied and no output drives a load
set loose {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net eq "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} { error "[llength $loose] spare pins neither tied nor open: [lrange $loose 0 9]" }

# Fill the rows again, with plain fill cells as the release did
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Compare with the start: only spares are added
lassign [layout_changes] changes lists
foreach key {cells_added cells_removed cells_moved cells_resized} {
    log_step "[string map {_ { }} $key] [dict get $changes $key]"
}
if {[dict get $changes cells_removed] || [dict get $changes cells_moved] || [dict get $changes cells_resized]} {
    error "the start changed: [dict get $changes cells_removed] cells removed, [dict get $changes cells_moved] moved, [dict get $changes cells_resized] resized"
}
if {[dict get $changes cells_added] != $spares} { error "[dict get $changes cells_added] cells added for $spares spares" }

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
