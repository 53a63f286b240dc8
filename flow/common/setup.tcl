# Layout session set-up

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design $::env(DESIGN)
set build $::env(BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Read the technology, cells and SRAMs
# The technology and cell LEF are the flow platform's, which sign-off reads too. The kit's own copy
# names its via rules otherwise, and a DEF written with those cannot be read back there.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}

# Read the timing views of one corner, or of each corner that a stage names in timing_corners
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach name $timing_corners {
        read_liberty -corner $name $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $name].lib
        foreach sram $srams {
            read_liberty -corner $name $pdk/sg13g2_sram/lib/${sram}_[dict get $sram_corner_names $name].lib
        }
    }
} else {
    read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    foreach sram $srams {
        read_liberty $pdk/sg13g2_sram/lib/${sram}_[dict get $sram_corner_names $corner].lib
    }
}

# Take the layout tool's own options, which its folder keeps
set repair_design_options {}
set cts_options {}
set opt_config_options {}
set tool_setting_commands {}
if {[file exists tools/layout_options.tcl]} { source tools/layout_options.tcl }

# Apply the tool's own repair settings, once a design is loaded
proc apply_tool_settings {} {
    if {[llength $::opt_config_options]} { set_opt_config {*}$::opt_config_options }
    foreach command $::tool_setting_commands { {*}$command }
}

# Keep delay cells for hold and the plain clock gate out of repair
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_IOPad*}

# Scan twin of every plain flop, alike in size class and outputs
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc log_step {text} {
    puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# Ask hold repair for more margin at the clock pins of SRAMs and hardened blocks
# The SRAMs need about 1 ns of hold, and their paths, like those into a block's view, read some
# 0.15 ns better on estimated wires than after extraction, so repair pads them further than the rest.
set block_hold_extra 0.2
proc pad_block_hold {extra} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {A_CLK B_CLK cclk rxclk sclk}} continue
            if {[$iterm getNet] eq "NULL"} continue
            set_clock_uncertainty -hold [expr {0.05 + $extra}] [get_pins [$inst getName]/[$mterm getName]]
        }
    }
}

# Extract the routed wires and time them as sign-off does at each corner
# Extraction alone leaves the timer without wires, so the written file is read back. Sign-off takes
# the kit's nominal extraction with capacitance times 1.12 at the slow corner and 0.88 at the fast one.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
proc read_routed_parasitics {spef corners} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach name $corners {
        set scaled [file rootname $spef]_$name.spef
        set in [open $spef]
        set out [open $scaled w]
        while {[gets $in line] >= 0} {
            if {[string match "\\*C_UNIT *" $line]} { set line "*C_UNIT [dict get $::wire_cap_scale $name] PF" }
            puts $out $line
        }
        close $in
        close $out
        if {[llength $corners] > 1} {
            read_spef -corner $name $scaled
        } else {
            read_spef $scaled
        }
    }
}

# Time on global routes
# The placement estimate reads the long sclk legs about 0.5 ns slower than their routes, which run on
# the upper layers, so stages that balance or pad against those legs route them first. The router
# keeps its reserve on the lower layers, as in the route stage.
proc route_for_timing {} {
    set top_layer [dict get {eom_channel Metal5 shaula_eom TopMetal1} $::design]
    set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$top_layer 0.15
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
