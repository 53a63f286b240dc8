# TopMetal2 supply straps set apart by the wide-line space
#
# The top's TopMetal2 straps are 6 um wide and run the whole width of the die, a VSS strap 4 um
# below each VDD strap. The kit's rule TM2.bR asks for 5.0 um between lines when one is wider than
# 5.0 um over a run of more than 50 um. Each pair is opened to 6 um: its VDD strap moves 1 um north
# and its VSS strap 1 um south, with their TopVia2 vias and the supply pins drawn on them. Some
# TopMetal1 straps end at a TopMetal2 strap and cannot hold its vias moved: there the VSS strap stays
# and the VDD strap moves 2 um, or as far as its own TopMetal1 holds, but no less than 1.5 um.
# No other shape changes.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/shaula_eom/block_views.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tv2 [$tech findLayer TopVia2]
set die [$block getDieArea]
set wide_space [expr {round(5.0 * $dbu)}]
set pair_space [expr {round(6.0 * $dbu)}]
set um [expr {round(1.0 * $dbu)}]

proc fail {text} {
    puts "straps: $text"
    exit 1
}

proc inside {inner outer} {
    lassign $inner ax1 ay1 ax2 ay2
    lassign $outer bx1 by1 bx2 by2
    return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TopMetal1 of each supply that a via may land on: the top's own straps and the channels' pins
foreach name {VDD VSS} {
    set landing($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm1} { lappend landing($name) [box_of $box] }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x0 y0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {$name ni {VDD VSS}} continue
        if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is placed [$inst getOrient]; only R0 is handled" }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $tm1} continue
                lassign [box_of $box] x1 y1 x2 y2
                lappend landing($name) [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
            }
        }
    }
}

# Straps of each net, by their south edge, and the TopMetal1 boxes of the TopVia2 vias on each
foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm2} { dict set straps($name) [$box yMin] [box_of $box] }
        }
    }
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            lassign [$box getViaXY] x y
            set bottom ""
            set cut 0
            foreach part [$box getViaBoxes] {
                if {[$part getTechLayer] eq $tv2} { set cut 1 }
                if {[$part getTechLayer] eq $tm1} { set bottom [box_of $part] }
            }
            if {!$cut} continue
            set home ""
            dict for {key strap} $straps($name) {
                lassign $strap sx1 sy1 sx2 sy2
                if {$x >= $sx1 && $x <= $sx2 && $y >= $sy1 && $y <= $sy2} { set home $key }
            }
            if {$home eq ""} { fail "$name TopVia2 via at $x $y lies on no TopMetal2 strap of its net" }
            dict lappend via_bottoms($name) $home $bottom
        }
    }
}

# Whether a strap's vias still land on their net's TopMetal1 once the strap moves by dy
proc fits {name key dy} {
    set strap [dict get $::straps($name) $key]
    if {[lindex $strap 1] + $dy < [$::die yMin] || [lindex $strap 3] + $dy > [$::die yMax]} { return 0 }
    if {![dict exists $::via_bottoms($name) $key]} { return 1 }
    foreach bottom [dict get $::via_bottoms($name) $key] {
        lassign $bottom x1 y1 x2 y2
        set target [list $x1 [expr {$y1 + $dy}] $x2 [expr {$y2 + $dy}]]
        set held 0
        foreach shape $::landing($name) {
            if {[inside $target $shape]} { set held 1; break }
        }
        if {!$held} { return 0 }
    }
    return 1
}

# Pair each VDD strap with the VSS strap below it, and choose how far each moves
set steps(VDD) [dict create]
set steps(VSS) [dict create]
set pairs 0
dict for {vdd_key vdd} $straps(VDD) {
    set partner ""
    dict for {vss_key vss} $straps(VSS) {
        set gap [expr {[lindex $vdd 1] - [lindex $vss 3]}]
        if {$gap >= 0 && $gap < $pair_space} { set partner $vss_key; set open [expr {$pair_space - $gap}] }
    }
    if {$partner eq ""} continue
    incr pairs
    # Split the opening, or give it to one strap; failing both, open as far as the VDD strap's own
    # TopMetal1 holds, in steps of 0.1 um, but not below the pair space less 0.5 um
    set choice ""
    foreach candidate [list [list [expr {$open - $open / 2}] [expr {$open / 2}]] [list $open 0] [list 0 $open]] {
        lassign $candidate up down
        if {[fits VDD $vdd_key $up] && [fits VSS $partner [expr {-$down}]]} { set choice $candidate; break }
    }
    for {set up [expr {$open - $um / 10}]} {$choice eq "" && $up >= $open - $um / 2} {incr up [expr {-$um / 10}]} {
        if {[fits VDD $vdd_key $up]} { set choice [list $up 0] }
    }
    if {$choice eq ""} { fail "the pair at [lindex $vdd 1] cannot open on its TopMetal1" }
    lassign $choice up down
    dict set steps(VDD) $vdd_key $up
    dict set steps(VSS) $partner [expr {-$down}]
    if {$up != $open - $open / 2 || $down != $open / 2} {
        log_step [format "straps: pair at %.2f um opens by %.2f um north and %.2f um south" \
            [expr {[lindex $vdd 1] / double($dbu)}] [expr {$up / double($dbu)}] [expr {$down / double($dbu)}]]
    }
}
log_step "straps: $pairs pairs closer than [expr {$pair_space / double($dbu)}] um"

# Move the straps and the TopVia2 vias on them
# A special wire cannot be moved in place, so each wire of a net is written again with its boxes.
set moved_straps 0
set moved_vias 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        set boxes {}
        foreach box [$swire getWires] {
            set shape [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [$box getViaXY] x y
                set cut 0
                foreach part [$box getViaBoxes] { if {[$part getTechLayer] eq $tv2} { set cut 1 } }
                if {$cut} {
                    dict for {key strap} $straps($name) {
                        lassign $strap sx1 sy1 sx2 sy2
                        if {$x >= $sx1 && $x <= $sx2 && $y >= $sy1 && $y <= $sy2 && [dict exists $steps($name) $key]} {
                            set y [expr {$y + [dict get $steps($name) $key]}]
                            incr moved_vias
                            break
                        }
                    }
                }
                lappend boxes [list via $via $x $y $shape]
            } else {
                set layer [$box getTechLayer]
                lassign [box_of $box] x1 y1 x2 y2
                if {$layer eq $tm2 && [dict exists $steps($name) $y1]} {
                    set dy [dict get $steps($name) $y1]
                    set y1 [expr {$y1 + $dy}]
                    set y2 [expr {$y2 + $dy}]
                    incr moved_straps
                }
                lappend boxes [list wire $layer $x1 $y1 $x2 $y2 $shape]
            }
        }
        set wire_type [$swire getWireType]
        odb::dbSWire_destroy $swire
        set swire [odb::dbSWire_create $net $wire_type]
        foreach entry $boxes {
            if {[lindex $entry 0] eq "via"} {
                lassign $entry kind via x y shape
                odb::dbSBox_create $swire $via $x $y $shape
            } else {
                lassign $entry kind layer x1 y1 x2 y2 shape
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
            }
        }
    }

    # Supply pins drawn on the straps move with them
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set pin_boxes {}
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] x1 y1 x2 y2
            if {[$box getTechLayer] eq $tm2} {
                dict for {key strap} $straps($name) {
                    if {[inside [box_of $box] $strap] && [dict exists $steps($name) $key]} {
                        set y1 [expr {$y1 + [dict get $steps($name) $key]}]
                        set y2 [expr {$y2 + [dict get $steps($name) $key]}]
                        break
                    }
                }
            }
            lappend pin_boxes [list [$box getTechLayer] $x1 $y1 $x2 $y2]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach entry $pin_boxes {
            lassign $entry layer x1 y1 x2 y2
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        }
        $bpin setPlacementStatus $status
    }
}
log_step "straps: moved $moved_straps TopMetal2 straps and $moved_vias TopVia2 vias"

# Read the straps back: every VDD strap keeps the pair space from every VSS strap beside it, every
# TopVia2 via lies on a strap and on its net's TopMetal1, and every pin box lies on a strap
foreach name {VDD VSS} {
    set placed($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm2} { lappend placed($name) [box_of $box] }
        }
    }
}
set narrowest ""
foreach a $placed(VDD) {
    foreach b $placed(VSS) {
        lassign $a ax1 ay1 ax2 ay2
        lassign $b bx1 by1 bx2 by2
        if {$ax2 <= $bx1 || $bx2 <= $ax1} continue
        set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$narrowest eq "" || $gap < $narrowest} { set narrowest $gap }
    }
}
if {$narrowest eq ""} { fail "no TopMetal2 strap pair found" }
log_step [format "straps: narrowest space between VDD and VSS straps %.2f um" [expr {$narrowest / double($dbu)}]]
if {$narrowest < $pair_space - $um / 2} { fail "straps closer than [expr {($pair_space - $um / 2) / double($dbu)}] um" }
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set top ""
            set bottom ""
            foreach part [$box getViaBoxes] {
                if {[$part getTechLayer] eq $tm2} { set top [box_of $part] }
                if {[$part getTechLayer] eq $tm1} { set bottom [box_of $part] }
            }
            if {$top eq ""} continue
            set on_strap 0
            foreach strap $placed($name) { if {[inside $top $strap]} { set on_strap 1; break } }
            set landed 0
            foreach shape $landing($name) { if {[inside $bottom $shape]} { set landed 1; break } }
            if {!$on_strap || !$landed} { fail "$name TopVia2 via at [$box getViaXY] off its strap or its TopMetal1" }
        }
    }
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $tm2} continue
            set held 0
            foreach strap $placed($name) { if {[inside [box_of $box] $strap]} { set held 1; break } }
            if {!$held} { fail "$name pin box [box_of $box] lies on no strap" }
        }
    }
}

write_db $::env(OUTPUT_DB)
