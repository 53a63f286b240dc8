# Layout picture of the top

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set channel_views [expr {[info exists ::env(CHANNEL_VIEWS)] ? $::env(CHANNEL_VIEWS) : "build/eom_channel/views"}]

# Read the views that the DEF names
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $pdk/sg13g2_sram/lef/$sram.lef
}
read_lef $channel_views/eom_channel.lef
read_def $::env(DEF)

# Draw cells, macros and pins without the TopMetal grid, which would cover the channels
# The settings go to save_image, since display controls need a window.
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} -display_option {Layers/TopVia2 false} \
  $::env(IMAGE)
puts "wrote $::env(IMAGE)"
