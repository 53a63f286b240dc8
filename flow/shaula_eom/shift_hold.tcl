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

# Latest row of a channel's tree latency behind one of its clock pins, from its view at this corner,
# as a list of input transitions and latencies
proc channel_tree_table {pin} {
    set file [open $::channel_views/eom_channel_$::corner.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "no pin $pin in the channel's $::corner view" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set latest ""
    foreach {match template values} [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]*)"} [string range $text $start $end]] {
        set values [split $values ,]
        if {$latest eq "" || [lindex $values 0] > [lindex $latest 0]} { set latest $values }
    }
    if {$latest eq ""} { error "no clock tree latency for pin $pin in the channel's $::corner view" }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
        error "no index for template $template in the channel's $::corner view"
    }
    return [list [split $index ,] $latest]
}

# Latency of a channel's tree at the transition that reaches its pin
# The view's first entry holds for a sharp edge, but a leg that ends in a delay cell arrives with
# about 0.3 ns of transition at this corner and more at the slow one. Read there, the rxclk tree came
# out 0.13 ns short here and 0.3 ns short at the slow corner against flat timing.
proc channel_tree_latency {pin table} {
    lassign $table index values
    set slew [get_property $pin slew_max_rise]
    set latency [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
        set high [lindex $index $i]
        if {$slew > $high} continue
        set low [lindex $index [expr {$i - 1}]]
        set share [expr {($slew - $low) / ($high - $low)}]
        set latency [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
    }
    return [expr {$latency * $::late_derate}]
}

# Shift latency of each tree that sclk reaches, with the pin where its leg ends
# sclk enters the top's cclk and pclk trees at their test multiplexers and each channel's rxclk tree
# at its sclk pin. The channels' cclk trees hang on the top's cclk tree and move with it, so that
# tree counts from the earlier of the top's registers and the channels' own cclk trees.
proc shift_trees {} {
    set block [ord::get_db_block]
    set trees {}
    foreach mux {u_cclk_mux.u_cell u_pclk_mux.u_cell} {
        set root [[[$block findInst $mux] findITerm X] getNet]
        dict set trees $mux/A1 [register_arrival [$root getName]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "eom_channel"} continue
        set name [$inst getName]
        set sclk [get_pins $name/sclk]
        dict set trees $name/sclk [expr {[clock_arrival $sclk] + [channel_tree_latency $sclk $::sclk_table]}]
        set cclk [get_pins $name/cclk]
        set channel_cclk [expr {[clock_arrival $cclk] + [channel_tree_latency $cclk $::cclk_table]}]
        dict set trees u_cclk_mux.u_cell/A1 [expr {min([dict get $trees u_cclk_mux.u_cell/A1], $channel_cclk)}]
    }
    return $trees
}

# Pad the named legs until each lands within a tolerance of the latest tree
proc pad_legs {pins tolerance} {
    for {set round 0} {$round < 12} {incr round} {
        set trees [shift_trees]
        set latest [tcl::mathfunc::max {*}[dict values $trees]]
        set padded 0
        dict for {pin latency} $trees {
            log_step [format "shift round %d: %s at %.3f ns, latest %.3f ns" $round $pin $latency $latest]
            set short [expr {$latest - $latency}]
            if {$pin ni $pins || $short <= $tolerance} continue
            set cell [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name sclk_leg_delay -net_name sclk_leg_delay
            incr padded
        }
        if {!$padded} return
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
    error "sclk legs did not settle within $tolerance ns of the latest tree"
}

# Read the channel's trees from its view
# The late derate is the one that the shift constraints set, which the timer also puts on these trees.
set late_derate 1.05
set sclk_table [channel_tree_table sclk]
set cclk_table [channel_tree_table cclk]
log_step [format "channel rxclk tree behind its sclk pin: %.3f to %.3f ns" [lindex $sclk_table 1 0] [lindex $sclk_table 1 end]]

# Pad every sclk leg until each tree lands within 0.3 ns of the latest
# The sign-off clock check allows the registers at the scan ports 0.8 ns about their mean at 40 ns,
# and the trees differ by nanoseconds unpadded: about 1.6 ns for pclk against 4 ns for the channels'
# rxclk trees behind their own multiplexers.
global_route -start_incremental
pad_legs [dict keys [shift_trees]] 0.3

# Pad each channel's leg for its threshold outputs
log_step "shift hold repair"
pad_channel_legs 0.05

# Pad every leg again until each tree lands within 0.05 ns of the latest
# The threshold padding spreads the rxclk trees apart and leaves them after the top's, and every
# tree grows about 2.6 times from this corner to the slow one. At 0.3 ns here, flat timing found
# them 1.1 to 1.5 ns apart at the slow corner.
pad_legs [dict keys [shift_trees]] 0.05

# Pad the shift paths along each chain
# Only ends that miss are padded, because many ends meet narrowly in this mode, and padding them too
# took 234 cells against 15 in a trial.
unset_dont_use sg13g2_dlygate*

# Keep the repair off the threshold outputs, whose hold the channel legs take on routed wires in the
# shift ECO. On global routes, with every tree lifted, they read up to 0.37 ns short, and the repair's
# buffers on them took 0.29 ns of their functional setup at the slow corner in a trial.
set threshold_nets [get_nets -of_objects [get_fanin -to [get_ports rx*_threshold*] -flat]]
set_dont_touch $threshold_nets
repair_timing -hold -hold_margin 0.05 -hold_missed_only
unset_dont_touch $threshold_nets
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
