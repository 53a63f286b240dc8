# Early clock taps

# Late arrival of a clock pin's active edge
# The earlier of the two edges is the one that the source's rising edge causes, so inverted clock
# pins and the falling half period count alike.
proc clock_arrival {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Mean late arrival at the register clock pins behind a net, SRAM pins left out
proc register_arrival {root_name} {
    set total 0.0
    set count 0
    foreach pin [get_fanout -from [get_nets $root_name] -endpoints_only -flat] {
        if {![get_property $pin is_register_clock]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set total [expr {$total + [clock_arrival $pin]}]
        incr count
    }
    if {$count == 0} { error "no register clock pins behind $root_name" }
    return [expr {$total / $count}]
}

# Cell for one step of a tap, by the time still to be made up
proc tap_step {short} {
    if {$short > 0.45} { return sg13g2_dlygate4sd3_1 }
    if {$short > 0.15} { return sg13g2_dlygate4sd1_1 }
    return sg13g2_buf_2
}

# Hang clock pins on a branch of their own from the tree's root net
# The branch buffer stands at the root's driver, so that the root sees one short stub, and drives a
# leaf buffer at each group of pins within 60 um, so that every pin gets a sharp edge. Delay cells
# then go either in front of the register tree or in front of the branch, until the pins lead the
# registers by the offset within the tolerance. Steps under 0.15 ns take a buffer, since the smallest
# delay cell moves a tap by about 0.2 ns.
proc tap_early {root_name pins offset name {tolerance 0.15}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} { error "no clock root net $root_name" }

    # Place the branch buffer at the root's driver, a cell or a port
    set origin ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { set origin [[$iterm getInst] getLocation] }
    }
    foreach bterm [$root getBTerms] {
        set box [$bterm getBBox]
        set origin [list [$box xMin] [$box yMin]]
    }
    if {$origin eq ""} { error "no driver on clock root net $root_name" }
    set branch [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_branch]
    $branch setLocation {*}$origin
    $branch setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$branch findITerm A] connect $root
    [$branch findITerm X] connect $net

    # Group the pins by distance and give each group a leaf buffer at its middle
    set groups {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy members
            if {abs($gx - $x) + abs($gy - $y) <= round(60 * $dbu)} {
                lappend members $iterm
                lset groups $index [list $gx $gy $members]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $x $y [list $iterm]] }
    }
    set count 0
    foreach group $groups {
        lassign $group x y members
        set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${name}_leaf_buffer_$count]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block ${name}_leaf_$count]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $members { $iterm connect $leaf_net }
        incr count
    }
    log_step "$name: [llength $pins] pins in $count groups"
    detailed_placement
    estimate_parasitics -placement

    set sram_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set entry $branch
    for {set step 0} {$step < 8} {incr step} {
        set registers [register_arrival $root_name]
        set srams [tcl::mathfunc::max {*}[lmap pin $sram_pins { clock_arrival $pin }]]
        set lead [expr {$registers - $srams}]
        log_step [format "%s: registers at %.3f ns, tapped pins at %.3f ns, lead %.3f ns" $name $registers $srams $lead]
        if {abs($lead - $offset) <= $tolerance} return

        # Delay the registers when the lead is short, else the branch
        if {$lead < $offset} {
            set loads {}
            foreach iterm [$root getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $entry} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            set cell [tap_step [expr {$offset - $lead}]]
            insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${name}_register_delay_buffer -net_name ${name}_register_delay
        } else {
            set cell [tap_step [expr {$lead - $offset}]]
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$entry getName]/A] -buffer_name ${name}_branch_delay_buffer -net_name ${name}_branch_delay
            foreach iterm [[[$entry findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set entry [$iterm getInst] }
            }
        }
        detailed_placement
        estimate_parasitics -placement
    }
    error "$name: lead did not settle near $offset ns"
}
