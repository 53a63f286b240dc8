# Placement of the top

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl
read_db $::env(INPUT_DB)
apply_tool_settings
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

source $::env(FLOW_DIR)/$::env(DESIGN)/clock_estimate.tcl

# Find each SRAM's read registers, which must stand in front of its pins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set read_registers {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || ![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set front [expr {[[$sram getBBox] yMax] + round(6.0 * $dbu)}]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $sram && [[$inst getMaster] isSequential]} {
        lappend read_registers [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] $front]
      }
    }
  }
}
log_step "place: [llength $read_registers] SRAM read registers found"

# Keep the top's logic out of the north strip while it is spread
# The strip holds only the front-end port buffers. Left open, it takes the overflow of the south
# strip, and paths then cross the die twice through the gaps between the channels.
set channel_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eom_channel"} {
    set channel_top [expr {max($channel_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
set north_blockage [odb::dbBlockage_create $block [$die xMin] $channel_top [$die xMax] [$die yMax]]

# Spread the fitter's multipliers with a site of padding on each side
# The six products of the least-squares stage, 5,229 cells between the sum and product registers, sat
# in about 600 um of the 208 um strip and made most of the hub's horizontal overflow. Padded, the
# overflow before detailed routing halved, while two sites on each side moved it beside the pins at
# the south centre and left more of it.
set product_ends [get_pins u_fit.prod_*/D]
foreach cell [get_fanout -from [get_pins u_fit.sum_*/Q] -only_cells -flat] {
  set from_sums([get_full_name $cell]) 1
}
set multiplier {}
foreach cell [get_fanin -to $product_ends -only_cells -flat] {
  if {[info exists from_sums([get_full_name $cell])] && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    lappend multiplier $cell
  }
}
if {![llength $multiplier]} {
  error "place: no cells between u_fit.sum_* and u_fit.prod_*"
}
set_placement_padding -instances $multiplier -left 1 -right 1
log_step "place: [llength $multiplier] multiplier cells padded"

# Place globally for timing
log_step "global placement"
global_placement -timing_driven -density 0.65
odb::dbBlockage_destroy $north_blockage

# Stitch the top's own scan chains along the placed flops
# Scan ports 0 to 39 run through the channels, so the top's own chains start at port 40.
set scan_first_port 40
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Buffer every port, the clocks and test controls too
buffer_ports -buffer_cell sg13g2_buf_4
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [$first getName]]} {
    continue
  }
  # Keep brackets of bus ports out of the names, since parasitics written with them do not read back
  set name port_[string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name $name -net_name $name
  incr buffered
}
log_step "place: $buffered clock and test inputs buffered besides buffer_ports"

# Fence the north strip for the buffers of the front-end ports
set north [odb::dbRegion_create $block north_ports]
$north setRegionType EXCLUSIVE
odb::dbBox_create $north [$die xMin] $channel_top [$die xMax] [$die yMax]
set fenced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match rx* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      $north addInst [$iterm getInst]
      incr fenced
    }
  }
}
log_step "place: $fenced front-end port buffers fenced in the north strip"

# Move the SRAM read registers to the pins that they take, and hold them there
# The read path has about 1 ns to spare with the early tap, and the placer would draw the registers
# away towards the logic that they feed.
foreach entry $read_registers {
  lassign $entry inst x y
  $inst setLocation $x $y
}
detailed_placement
foreach entry $read_registers {
  [lindex $entry 0] setPlacementStatus FIRM
}

# Buffer high fanout nets, scan_en among them
log_step "design repair"
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement

# Repair setup on the placement
log_step "timing repair"
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report the placed design
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 >> $reports/place_wns.txt
report_worst_slack -min -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -digits 3 -fields {fanout cap slew} > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
log_step "placed: [exec cat $reports/place_wns.txt]"

# Save the placement, with a DEF for the picture and for sign-off
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
