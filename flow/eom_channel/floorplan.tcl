# Channel floorplan

source $::env(FLOW_DIR)/common/setup.tcl

# Read the netlist and the functional constraints
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

set site_width 0.48
set row_height 3.78
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Find the SRAMs by name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one SRAM matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

# Stack the SRAMs in three rows, north to south
# Each row is a two-port macro to the west and a single-port one to the east, flipped so that their
# pins face north into a channel of their own.
set rows {
    {*u_emap_ram0* *u_pattern_ram*}
    {*u_emap_ram1* *u_corr_ram0*}
    {*u_emap_ram2* *u_corr_ram1*}
}
set pin_channel 120.0
set south_strip 60.48

# Leave a gap between the two SRAMs of a row
# Abutted, their buried n-layers stand closer than the 3.2 um of p-well that the kit's rules ask
# between them (NBL.c), and the wells break NBL.d and NW.b1 there too.
set sram_gap 3.84

set row_widths {}
foreach row $rows {
    set width 0
    foreach pattern $row { set width [expr {$width + [[[find_macro $pattern] getMaster] getWidth] / double($dbu)}] }
    lappend row_widths $width
}
set macro_width [tcl::mathfunc::max {*}$row_widths]
set stack_width [expr {$macro_width + $sram_gap}]

# Size the outline for 62% partition utilization
# The width holds the SRAM stack and its two corridors of 100 um, which makes the die 4:1 once four
# channels stand in a row above the top's south strip. The height follows from the netlist's cells,
# counted as scan flops, and the SRAMs.
set utilization 0.62
set corridor 100.0
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
# The width counts the SRAMs without their gap, which the corridors give up, so that the outline stays as frozen.
set die_width [expr {ceil(($macro_width + 2 * $corridor) / $site_width) * $site_width}]
set stack_west [expr {round(($die_width - $stack_width) / 2 / $site_width) * $site_width}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} { set master [$db findMaster [dict get $scan_twins [$master getName]]] }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
set die_height [expr {($core_rows + 2) * $row_height}]

# Keep the outline and the pins of an earlier layout where CHANNEL_FRAME_DEF names its DEF, so that a
# layout of changed RTL fits the top that was routed to that abstract
set frame_pins {}
if {[info exists ::env(CHANNEL_FRAME_DEF)]} {
    set file [open $::env(CHANNEL_FRAME_DEF)]
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
            if {abs($width / double($dbu) - $die_width) > 0.001} { error "the frame is $width wide, the channel [expr {$die_width * $dbu}]" }
            set die_height [expr {$height / double($dbu)}]
        } elseif {[regexp {^    - (\S+) \+ NET \S+ \+ DIRECTION} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^        \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set box [list $layer $x0 $y0 $x1 $y1]
        } elseif {$pin ne "" && [regexp {^        \+ PLACED \( (\d+) (\d+) \) N ;} $line -> x y]} {
            lassign $box layer x0 y0 x1 y1
            dict set frame_pins $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            set pin ""
        }
    }
    close $file
    log_step "frame of $::env(CHANNEL_FRAME_DEF): die height $die_height um, [dict size $frame_pins] signal pins"
}
log_step [format "cells %.0f um2 with scan flops, SRAMs %.0f um2" $cell_area $macro_area]
log_step "SRAM stack is $stack_width um wide, corridors of $stack_west um"
log_step "initializing a die of $die_width x $die_height um"
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Lay the routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set top_pitch [expr {[[[ord::get_db_tech] findLayer TopMetal1] getPitch] / double($dbu)}]
make_tracks TopMetal1 -x_offset [expr {$top_pitch / 2}] -x_pitch $top_pitch -y_offset [expr {$top_pitch / 2}] -y_pitch $top_pitch
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place the rows from the south strip upwards, aligning the pin edges of each row
set row_bottom $south_strip
set pin_channels {}
foreach row [lreverse $rows] {
    set row_height_um 0
    foreach pattern $row {
        set row_height_um [expr {max($row_height_um, [[[find_macro $pattern] getMaster] getHeight] / double($dbu))}]
    }
    set pin_edge [expr {$row_bottom + $row_height_um}]
    set x $stack_west
    foreach pattern $row {
        set inst [find_macro $pattern]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$pin_edge - $height}]] -orientation MX -exact
        set x [expr {ceil(($x + $width + $sram_gap) / $site_width) * $site_width}]
    }
    set row_bottom [expr {ceil(($pin_edge + $pin_channel) / $row_height) * $row_height}]
    lappend pin_channels [list $pin_edge $row_bottom]
}

# Close the gap between the two SRAMs of each row to vertical routes
# The gap and its halos hold a few Metal2 and Metal4 tracks inside one gcell that is otherwise all
# SRAM, and global routing filled them past the router's reserve (17 of the 20 tracks of overflow
# left before detailed routing). The corridors beside the stack have room for those routes.
foreach row $rows {
    set west_box [[find_macro [lindex $row 0]] getBBox]
    set east_box [[find_macro [lindex $row 1]] getBBox]
    foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$west_box xMax] \
            [expr {min([$west_box yMin], [$east_box yMin])}] [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]
    }
}

# Keep cells off the SRAM edges
set halo 5.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the corridors beside the stack for north-south routes
# Global placement leaves them empty, while repair may still put buffers there.
set stack_south [expr {round(($south_strip - $halo) * $dbu)}]
set stack_north [expr {round(($pin_edge + $halo) * $dbu)}]
set west_edge [expr {round(($stack_west - $halo) * $dbu)}]
set east_edge [expr {round(($stack_west + $stack_width + $halo) * $dbu)}]
foreach {x0 x1} [list [expr {round($core_margin_x * $dbu)}] $west_edge $east_edge [expr {round(($die_width - $core_margin_x) * $dbu)}]] {
    set corridor [odb::dbBlockage_create $block $x0 $stack_south $x1 $stack_north]
    $corridor setSoft
}

# Keep the pin channels between rows for the SRAMs' own registers
# Logic that settles in a pin channel sends its routes out through the channel's two mouths, which
# the SRAM nets already crowd. Global placement uses only a band along the pins, where the read
# registers, address drivers and tie cells belong, while repair may still put buffers anywhere.
set register_band 30.0
foreach channel [lrange $pin_channels 0 end-1] {
    lassign $channel bottom top
    set blockage [odb::dbBlockage_create $block $west_edge [expr {round(($bottom + $halo + $register_band) * $dbu)}] \
        $east_edge [expr {round(($top - $halo) * $dbu)}]]
    $blockage setSoft
}

# Place the pins by interface
# The front end sits north of the channel and the top's logic and channel bus to the south.
set north_pins {}
set south_pins {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[regexp {^(rxclk|rx_rst_n|rx_samples\[\d+\]|rx_dwell|rx_threshold\[\d+\])$} $name]} {
        lappend north_pins $name
    } else {
        lappend south_pins $name
    }
}
set corner_keep [expr {$stack_west + 10.0}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$corner_keep}]-[expr {$die_width - $corner_keep}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$corner_keep}]-[expr {$die_width - $corner_keep}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# Move every signal pin to its place in the frame
if {[dict size $frame_pins]} {
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $frame_pins $name]} { error "pin $name is not in the frame" }
        lassign [dict get $frame_pins $name] layer x0 y0 x1 y1
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
    }
    log_step "[dict size $frame_pins] pins placed as in the frame"
}

# Swap the flops for scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Build the power grid
source $::env(FLOW_DIR)/eom_channel/grid.tcl

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
