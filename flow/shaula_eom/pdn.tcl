# Power grid of the top

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl
read_db $::env(INPUT_DB)

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel_top [expr {[[[$block findInst u_channel0] getBBox] yMax] / double($dbu)}]

# Rails and TopMetal1 straps feed the cells of both strips.
# TopMetal2 straps run the whole length. One pair is set over the north strip,
# whose rails have no other way to the grid.
# Offsets count to the centre of the first strap.
source $::env(FLOW_DIR)/$::env(DESIGN)/straps.tcl
set top2_pitch 40.0
set top2_width 6.0
set top2_spacing 4.0
set top2_offset [expr {fmod($channel_top + 2.0 + $top2_width / 2.0, $top2_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top1_width -spacing $top1_spacing -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $top2_width -spacing $top2_spacing \
  -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join each channel's TopMetal1 supply pins to the TopMetal2 straps above it
define_pdn_grid -name channel -macro -cells eom_channel -grid_over_boundary
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# A pitch of 30 um reaches both pin groups (VDD! and VDDARRAY!) and leaves most of Metal5 to the wires that pass.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 4.2 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $::env(OUTPUT_DB)
