# Antenna diodes at the channels' edges

# The channel's abstract carries no antenna figures, so the router cannot see a long top-level wire
# that ends on a gate inside a channel, or a channel output that ends on a long top-level wire. Put a
# diode beside every channel input pin and beside every top-level gate that a channel drives.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Diodes above the channels join the north strip's fence with the port buffers
set north [$block findRegion north_ports]

set count 0
foreach channel [$block getInsts] {
    if {[[$channel getMaster] getName] ne "eom_channel"} continue
    set box [$channel getBBox]
    foreach iterm [$channel getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

        # Choose the gates to protect: the channel pin itself, or the top's loads of a channel output
        if {[$iterm isInputSignal]} {
            set places [list [$iterm getBBox]]
        } else {
            set places {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $channel} { lappend places [[$load getInst] getBBox] }
            }
        }

        # Stand each diode just outside the channel's edge, or at its gate
        foreach place $places {
            set x [expr {([$place xMin] + [$place xMax]) / 2}]
            set y [expr {([$place yMin] + [$place yMax]) / 2}]
            if {$y > [$box yMin] && $y < [$box yMax]} {
                if {$y - [$box yMin] > [$box yMax] - $y} {
                    set y [expr {[$box yMax] + round(2 * $dbu)}]
                } else {
                    set y [expr {[$box yMin] - round(6 * $dbu)}]
                }
            }
            set inst [odb::dbInst_create $block $diode channel_diode_$count]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$y > [$box yMax] && $north ne "NULL"} { $north addInst $inst }
            [$inst findITerm A] connect $net
            incr count
        }
    }
}
global_connect
detailed_placement
log_step "$count antenna diodes at the channels' edges"
