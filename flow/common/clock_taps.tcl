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

# Hang clock pins on a branch of their own from the tree's root net
# The branch buffer stands at the middle of the pins. Delay cells then go either in front of the
# register tree or in front of the branch, until the pins lead the registers by the offset.
proc tap_early {root_name pins offset name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} { error "no clock root net $root_name" }

    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set branch [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_branch]
    $branch setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $branch setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$branch findITerm A] connect $root
    [$branch findITerm X] connect $net
    foreach iterm $pins { $iterm connect $net }
    detailed_placement
    estimate_parasitics -placement

    set sram_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set entry $branch
    for {set step 0} {$step < 8} {incr step} {
        set registers [register_arrival $root_name]
        set srams [tcl::mathfunc::max {*}[lmap pin $sram_pins { clock_arrival $pin }]]
        set lead [expr {$registers - $srams}]
        log_step [format "%s: registers at %.3f ns, tapped pins at %.3f ns, lead %.3f ns" $name $registers $srams $lead]
        if {abs($lead - $offset) <= 0.15} return

        # Delay the registers when the lead is short, else the SRAM branch
        if {$lead < $offset} {
            set loads {}
            foreach iterm [$root getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $entry} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            set cell [expr {$offset - $lead > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
            insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${name}_register_delay -net_name ${name}_register_delay
        } else {
            set cell [expr {$lead - $offset > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$entry getName]/A] -buffer_name ${name}_sram_delay -net_name ${name}_sram_delay
            foreach iterm [[[$entry findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set entry [$iterm getInst] }
            }
        }
        detailed_placement
        estimate_parasitics -placement
    }
    error "$name: lead did not settle near $offset ns"
}
