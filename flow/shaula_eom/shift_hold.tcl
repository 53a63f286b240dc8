# Top scan shift legs and hold

# Time the fast corner alone, as sign-off times hold
# The legs are delay cells, which gain more at this corner than the wire-heavy cclk tree. Balanced at
# the slow corner, they left the pclk registers 0.36 ns ahead of the mean here and 30 APB outputs
# short of hold.
set ::env(CORNER) fast
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/block_views.tcl
source $::env(FLOW_DIR)/common/clock_taps.tcl
source $::env(FLOW_DIR)/shaula_eom/channel_legs.tcl

read_db $::env(INPUT_DB)
apply_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
route_for_timing

set block [ord::get_db_block]

# Latency of a channel's own tree behind one of its clock pins, from its view at this corner
proc channel_tree_latency {pin} {
    set file [open $::channel_views/eom_channel_$::corner.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "no pin $pin in the channel's $::corner view" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set latest ""
    foreach {match value} [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.]+)} [string range $text $start $end]] {
        if {$latest eq "" || $value > $latest} { set latest $value }
    }
    if {$latest eq ""} { error "no clock tree latency for pin $pin in the channel's $::corner view" }
    return $latest
}

# Shift latency of each tree that sclk reaches, with the pin where its leg ends
# sclk enters the top's cclk and pclk trees at their test multiplexers and each channel's rxclk tree
# at its sclk pin. The channels' cclk trees hang on the top's cclk tree and move with it.
proc shift_trees {} {
    set trees {}
    foreach mux {u_cclk_mux.u_cell u_pclk_mux.u_cell} {
        set root [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]
        dict set trees $mux/A1 [register_arrival [$root getName]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "eom_channel"} continue
        set pin [get_pins [$inst getName]/sclk]
        dict set trees [$inst getName]/sclk [expr {[clock_arrival $pin] + $::sclk_internal}]
    }
    return $trees
}

# Pad the sclk legs until every tree lands within 0.3 ns of the latest
# The sign-off clock check allows the registers at the scan ports 0.8 ns about their mean at 40 ns,
# and the trees differ by nanoseconds unpadded: about 1.6 ns for pclk against 4 ns for the channels'
# rxclk trees behind their own multiplexers.
set sclk_internal [channel_tree_latency sclk]
log_step [format "channel rxclk tree behind its sclk pin: %.3f ns" $sclk_internal]
global_route -start_incremental
for {set round 0} {$round < 12} {incr round} {
    set trees [shift_trees]
    set latest [tcl::mathfunc::max {*}[dict values $trees]]
    set padded 0
    dict for {pin latency} $trees {
        log_step [format "shift round %d: %s at %.3f ns, latest %.3f ns" $round $pin $latency $latest]
        set short [expr {$latest - $latency}]
        if {$short <= 0.3} continue
        set cell [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name sclk_leg_delay -net_name sclk_leg_delay
        incr padded
    }
    if {!$padded} break
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
if {$padded} { error "sclk legs did not settle within 0.3 ns of each other" }

# Pad each channel's leg for its threshold outputs, then the shift paths along each chain
# Only ends that miss are padded, because many ends meet narrowly in this mode, and padding them too
# took 234 cells against 15 in a trial.
log_step "shift hold repair"
pad_channel_legs 0.05
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05 -hold_missed_only
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/shift_wns.txt
report_worst_slack -min -digits 3 >> $reports/shift_wns.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/shift_hold_paths.txt
report_clock_latency -include_internal_latency > $reports/shift_latency.txt
log_step "shift repaired at the fast corner: [join [split [exec cat $reports/shift_wns.txt] \n] {, }]"

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
