# Scan flop swap

# Swap every plain flop for its scan twin. The scan data input loops back to the flop's own output
# until the chains are stitched after global placement.
set scan_of $scan_twins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Stop at a flop kind that has no scan twin here
set plain_kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![dict exists $scan_of [$master getName]] && ![string match sg13g2_sdf* [$master getName]] \
            && [$master getName] ne "sg13g2_slgcp_1"} {
        dict incr plain_kinds [$master getName]
    }
}
if {[dict size $plain_kinds]} { error "no scan twin for: $plain_kinds" }

set swapped 0
set already 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $kind]} {
        incr already
        continue
    }
    if {![dict exists $scan_of $kind]} continue

    # Note the connections, then rebuild the instance under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_of $kind]] $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }

    # Give the flop an output net of its own if it has none, for the scan loop
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        $q connect $net
    }
    [$inst findITerm SCD] connect [$q getNet]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Hook scan flops that synthesis chose itself
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ne [$scan_enable getName] && $pin eq "SCE"} {
            $iterm disconnect
            $iterm connect $scan_enable
        }
    }
}
log_step "scan swap: $swapped flops swapped, $already were scan flops already"
