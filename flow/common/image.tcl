# Layout picture

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the views that the DEF names
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}
if {[info exists ::env(CHANNEL_LEF)] && [file exists $::env(CHANNEL_LEF)]} {
    read_lef $::env(CHANNEL_LEF)
}
read_def $::env(DEF)

# Draw cells and pins over the outline, without the power grid and routing
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1200 $::env(IMAGE)
puts "wrote $::env(IMAGE)"
