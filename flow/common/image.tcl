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

# Draw cells, macros and pins without the power grid
# The settings go to save_image, since display controls need a window.
save_image -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    $::env(IMAGE)
puts "wrote $::env(IMAGE)"
