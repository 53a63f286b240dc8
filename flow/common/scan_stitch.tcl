# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_chain_length 600

# Follow a clock pin back to the root of its tree
# A test clock multiplexer counts as a root, since each tree starts there or at a clock port.
proc clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { error "no driver on clock net [$net getName]" }
        set inst [$driver getInst]
        set kind [[$inst getMaster] getName]
        switch -glob $kind {
            sg13g2_inv_* { incr inversions; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_mux2_* { return [list [$inst getName] $inversions] }
            default { error "unexpected $kind [$inst getName] on a clock path" }
        }
    }
    error "clock path from [[$iterm getInst] getName] is too deep"
}

# Sort flops into rows of 30 um from the north, alternating direction in each row
proc snake {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / (30.0 * $::dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -decreasing -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 2 }]
}

# Group the scan flops by tree and clock edge
set trees {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [clock_root [$inst findITerm CLK]] root inversions
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    set members [expr {[dict exists $trees $root $edge] ? [dict get $trees $root $edge] : {}}]
    dict set trees $root $edge [linsert $members end $inst]
}

# Count this level's own scan ports, from the first one that it stitches
# A level whose lower scan ports serve hardened blocks sets scan_first_port before sourcing this file.
set first_port [expr {[info exists scan_first_port] ? $scan_first_port : 0}]
set chain_ports 0
while {[$block findBTerm "scan_in\[[expr {$first_port + $chain_ports}]\]"] ne "NULL"} { incr chain_ports }

# Share the chains out between trees, at most max_chain_length flops each
set chain_counts {}
set total_chains 0
dict for {root edges} $trees {
    set count 0
    dict for {edge flops} $edges { incr count [llength $flops] }
    dict set flop_counts $root $count
    dict set chain_counts $root [expr {($count + $max_chain_length - 1) / $max_chain_length}]
    incr total_chains [dict get $chain_counts $root]
}
if {$total_chains > $chain_ports} {
    error "trees need $total_chains chains of at most $max_chain_length flops, the design has $chain_ports scan ports"
}
while {$total_chains < $chain_ports} {
    set longest ""
    dict for {root count} $flop_counts {
        set per_chain [expr {double($count) / [dict get $chain_counts $root]}]
        if {$longest eq "" || $per_chain > $longest_length} { set longest $root; set longest_length $per_chain }
    }
    dict incr chain_counts $longest
    incr total_chains
}

# Cut each tree into strips by x and order each strip, falling-edge flops first
set chains {}
dict for {root edges} $trees {
    set flops {}
    foreach edge {fall rise} {
        if {[dict exists $edges $edge]} {
            foreach inst [dict get $edges $edge] { lappend flops [list [lindex [$inst getLocation] 0] $edge $inst] }
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set strips [dict get $chain_counts $root]
    set size [expr {double([llength $flops]) / $strips}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $flops [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
        set falling {}
        set rising {}
        foreach member $members {
            lassign $member x edge inst
            if {$edge eq "fall"} { lappend falling $inst } else { lappend rising $inst }
        }
        set chain [concat [snake $falling] [snake $rising]]

        # End no chain on the first stage of a synchronizer
        set last [expr {[llength $chain] - 1}]
        for {set index $last} {$index > 0 && [string match *stage1* [[lindex $chain $index] getName]]} {incr index -1} {}
        if {$index != $last} {
            set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]
        }
        lappend chains [list $root $chain]
    }
}

# Remove a net that nothing reads any more, with the tie cell or buffer that drove it
proc drop_if_idle {net} {
    set readers [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
    }
    if {$readers} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set kind [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $kind]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} { drop_if_idle $input }
        } elseif {[string match sg13g2_tie* $kind]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Wire each chain from its scan input through its flops to its scan output
set index $first_port
foreach entry $chains {
    lassign $entry root chain
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        set old [$scan_data getNet]
        if {$old ne "NULL"} { $scan_data disconnect }
        $scan_data connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $net
        }
    }
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        drop_if_idle $old
    }
    $output connect $net
    log_step "chain $index: [llength $chain] flops on $root"
    incr index
}
