# Floorplan of the top

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl
read_verilog $::env(INPUT_DB)
link_design shaula_eom
read_sdc $::env(SDC_FUNC)

# Swap the flops for scan flops first, so that the south strip is sized for them
source $::env(FLOW_DIR)/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Find the channels and the SRAMs
set channels {}
set stage_ram {}
set qtable_ram {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "eom_channel"} {
    lappend channels [$inst getName]
  } elseif {[string match *u_stage_ram* [$inst getName]]} {
    lappend stage_ram $inst
  } elseif {[string match *u_qtable_ram* [$inst getName]]} {
    lappend qtable_ram $inst
  }
}
set channels [lsort -dictionary $channels]
if {$channels ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  error "floorplan: expected u_channel0 to u_channel3, found $channels"
}
if {[llength $stage_ram] != 1 || [llength $qtable_ram] != 1} {
  error "floorplan: expected one u_stage_ram and one u_qtable_ram, found [llength $stage_ram] and [llength $qtable_ram]"
}

# Size the die from the channel abstract
set channel_master [[$block findInst u_channel0] getMaster]
set channel_width [microns [$channel_master getWidth]]
set channel_height [microns [$channel_master getHeight]]
log_step "floorplan: channel abstract $channel_width x $channel_height um"

# Keep 20 um strips on the north, east and west edges and the top's logic in a south strip.
# Strips are whole rows and sites, so that every channel edge falls on the placement grid.
set site_width 0.48
set row_height 3.78
set side_strip [expr {42 * $site_width}]
set gap [expr {62 * $site_width}]
set north_strip 20.0
set die_width [expr {2 * $side_strip + 4 * $channel_width + 3 * $gap}]

# Size the south strip for the top's cells at 50% and the SRAMs with their margins
# The strip's wires run mostly east and west on Metal3 and Metal5, so its height sets their tracks.
# At 60% the trial global route overflowed around the hub, where every channel bus meets the fitter.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set sram_area 0.0
set sram_height 0.0
foreach inst [list $stage_ram $qtable_ram] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + ([microns [$master getWidth]] + 10.0) * ([microns [$master getHeight]] + 5.0)}]
  set sram_height [expr {max($sram_height, [microns [$master getHeight]])}]
}
set south_rows [expr {int(ceil(($cell_area / 0.50 + $sram_area) / ($die_width * $row_height)))}]
set south_rows [expr {max($south_rows, int(ceil(($sram_height + 20.0) / $row_height)))}]

# Take the rest of a 4:1 die into the south strip
# The channels are sized at 62% partition utilization, so the strip's height is what sets the
# aspect. The room left over goes to the hub's east-west wires, which crowd the strip.
set aspect_rows [expr {round(($die_width / 4.0 - $channel_height - $north_strip) / $row_height)}]
set south_rows [expr {max($south_rows, $aspect_rows)}]
set south_strip [expr {$south_rows * $row_height}]
log_step [format "floorplan: %.0f um2 of cells, south strip of %d rows (%.2f um)" $cell_area $south_rows $south_strip]

set rows [expr {int(ceil(($south_strip + $channel_height + $north_strip) / $row_height))}]
set die_height [expr {$rows * $row_height}]
log_step [format "floorplan: die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Make tracks on the cells' grid, and at the technology's pitch on the top layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
foreach layer {TopMetal1 TopMetal2} {
  set pitch [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  make_tracks $layer -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
}

# Place the channels in a row, west to east
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$side_strip + $index * ($channel_width + $gap)}]
  place_macro -macro_name u_channel$index -location [list $x $south_strip] -orientation R0 -exact
  log_step [format "floorplan: u_channel%d at %.2f %.2f" $index $x $south_strip]
}

# Place the SRAMs on the south edge at the east end, pins facing north.
# Every channel bus runs east and west along the south strip from the centre, and an SRAM leaves only
# Metal5 above it for those wires, so the SRAMs stand where only part of one channel's bus passes.
# The 80 um between them takes the result stream's pins.
set x [expr {$die_width - $side_strip - [microns [[$qtable_ram getMaster] getWidth]]}]
set x [expr {floor($x / $site_width) * $site_width}]
place_macro -macro_name [$qtable_ram getName] -location [list $x 0] -orientation MX -exact
set x [expr {$x - 80.0 - [microns [[$stage_ram getMaster] getWidth]]}]
set x [expr {floor($x / $site_width) * $site_width}]
place_macro -macro_name [$stage_ram getName] -location [list $x 0] -orientation MX -exact
foreach inst [list $stage_ram $qtable_ram] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  log_step [format "floorplan: %s at %.2f %.2f to %.2f %.2f" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach name $channels {
  [$block findInst $name] setPlacementStatus FIRM
}

# Remove rows under the macros, with a margin around the SRAMs
cut_rows -halo_width_x 5 -halo_width_y 5

# Remove row pieces left in the strips beside the channels' margins, which no strap pair can reach
set short_rows 0
set band_bottom [expr {round($south_strip * $dbu)}]
set band_top [expr {round(($south_strip + $channel_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
  if {[$box xMax] - [$box xMin] < round(60.0 * $dbu)} {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
log_step "floorplan: $short_rows row pieces under 60 um removed"

# Keep cells out of the channel band, so that the top's logic stays in its strips
odb::dbBlockage_create $block 0 $band_bottom [[$block getDieArea] xMax] $band_top

# Save the floorplan
write_db $::env(OUTPUT_DB)
