# Scan chains of a routed level, traced from the netlist

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Follow a clock pin back to its tree's root, a test multiplexer or a clock port
proc clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "clock pin [[$iterm getInst] getName] is not connected" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { error "no driver on clock net [$net getName]" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* { incr inversions; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_mux2_* { return [list [$inst getName] $inversions] }
            default { error "unexpected [[$inst getMaster] getName] [$inst getName] on a clock path" }
        }
    }
    error "clock path of [[$iterm getInst] getName] is too deep"
}

# Find the chain elements that a net reaches through buffers, inverters and delay cells
# Each is {kind object inversions}: a flop's scan input, a block's scan input or a scan output port.
proc chain_elements {net inversions depth} {
    set found {}
    if {$net eq "NULL" || $depth > 16} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match {scan_in\[*\]} $pin]} { lappend found [list block $iterm $inversions] }
            continue
        }
        switch -glob [$master getName] {
            sg13g2_sdf* {
                if {$pin eq "SCD"} { lappend found [list flop $iterm $inversions] }
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                lappend found {*}[chain_elements [[$inst findITerm X] getNet] $inversions [expr {$depth + 1}]]
            }
            sg13g2_inv_* {
                lappend found {*}[chain_elements [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Walk every chain from its scan input to its scan output
set out [open $::env(CHAINS_OUT) w]
set index 0
while {[set input [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$input getNet]
    set inversions 0
    set position 0
    set flops 0
    puts $out "chain\t$index\tscan_in\[$index\]\tscan_out\[$index\]"
    while 1 {
        set found [chain_elements $net $inversions 0]
        if {[llength $found] != 1} {
            error "chain $index: [llength $found] elements follow position $position, on net [$net getName]"
        }
        lassign [lindex $found 0] kind object inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} { error "chain $index ends on [$object getName]" }
            break
        }
        set inst [$object getInst]
        if {$kind eq "block"} {
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
            puts $out "block\t$index\t$position\t[$inst getName]\t$inner\t[expr {$inversions % 2}]"
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        } else {
            lassign [clock_root [$inst findITerm CLK]] root clock_inversions
            set edge [expr {$clock_inversions % 2 ? "fall" : "rise"}]
            puts $out "flop\t$index\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$edge\t$root\t[expr {$inversions % 2}]"
            set net [[$inst findITerm Q] getNet]
            incr flops
        }
        incr position
    }
    log_step "chain $index: $position elements, $flops flops of this level"
    incr index
}
close $out
if {!$index} { error "no scan_in\[0\] port" }
log_step "wrote $::env(CHAINS_OUT): $index chains"
