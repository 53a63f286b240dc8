# Layout picture with the spare groups marked

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the views that the DEF names
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}
if {[info exists ::env(CHANNEL_LEF)]} { read_lef $::env(CHANNEL_LEF) }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Mark each group: its cells highlighted and its name beside them
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $groups]} { error "no spare cells in $::env(DEF)" }
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
}
dict for {group boxes} $groups {
    set x [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    add_label -position [list [expr {$x / double($dbu) + 3}] [expr {$y / double($dbu) + 3}]] -anchor "bottom left" \
        -color yellow -size [expr {[$block getName] eq "shaula_eom" ? 12 : 14}] $group
}
puts "marked [dict size $groups] spare groups"

# Draw the cells and the lower routing layers faintly, without the power grid and the top metals
# Highlights need the window, which the offscreen platform gives.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width [expr {[$die dx] > 2 * [$die dy] ? 3000 : 1400}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/TopVia1 false} -display_option {Layers/TopVia2 false} \
    $::env(IMAGE)
puts "wrote $::env(IMAGE)"
