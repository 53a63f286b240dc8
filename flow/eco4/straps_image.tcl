# Picture of the top's north-east corner: the TopMetal2 supply straps over the TopMetal1 grid, each
# pair's space written beside it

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
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set x1 [expr {[$die xMax] / double($dbu) - 110.0}]
set x2 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu) - 75.0}]
set y2 [expr {[$die yMax] / double($dbu)}]

# The space of each pair in the picture, from the straps themselves
foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm2} { lappend straps($name) [list [$box yMin] [$box yMax]] }
        }
    }
}
set labels 0
foreach vdd $straps(VDD) {
    foreach vss $straps(VSS) {
        set gap [expr {([lindex $vdd 0] - [lindex $vss 1]) / double($dbu)}]
        set middle [expr {([lindex $vdd 0] + [lindex $vss 1]) / 2.0 / $dbu}]
        if {$gap > 0 && $gap < 10.0 && $middle > $y1 && $middle < $y2} {
            add_label -position [list [expr {$x1 + 4.0}] $middle] -anchor "bottom left" -color white -size 14 \
                [format "VSS to VDD %.1f um" $gap]
            incr labels
        }
    }
}
if {!$labels} { error "no strap pair in the picture" }

# TopMetal1, TopVia2 and TopMetal2 alone
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list $x1 $y1 $x2 $y2] -width 1200 {*}$hidden $::env(IMAGE)
puts "wrote $::env(IMAGE) with $labels pairs"
