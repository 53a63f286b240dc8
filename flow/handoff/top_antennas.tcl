# Antenna check of the routed top on a given channel abstract

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the views that the DEF names, the channel from the abstract under judgement
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}
read_lef $::env(CHANNEL_LEF)
read_def $::env(TOP_DEF)
set block [ord::get_db_block]

# Remove the diodes at the channels' edges, leaving their wires as they are
# DROP_DIODES is none, inputs (the diodes on nets that end on a channel input) or all.
proc on_channel_input {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set drop $::env(DROP_DIODES)
set removed 0
set kept 0
foreach inst [$block getInsts] {
    if {![string match channel_diode_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$drop eq "all" || ($drop eq "inputs" && [on_channel_input $net])} {
        odb::dbInst_destroy $inst
        incr removed
    } else {
        incr kept
    }
}
puts "diodes at the channels' edges: $removed removed, $kept kept"

# Count the nets that break a ratio
set nets [check_antennas -verbose]
puts "antenna nets: $nets"
