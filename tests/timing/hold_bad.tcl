# Bad databases for the hold report

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }

read_db $::env(HOLD_DB)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set kind $::env(HOLD_BAD)

# Pad the data pins of the first registers with delay cells named as hold repair names its own
# Registers whose data is constant are passed over, so that every added cell can be classified.
if {$kind eq "budget"} {
    set wanted $::env(HOLD_EXTRA)
    set added 0
    foreach inst [$block getInsts] {
        if {$added >= $wanted} break
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/D]
        if {![llength [get_property $pin clock_domains]]} continue
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -buffer_name hold -net_name hold_extra
        incr added
    }
    if {$added < $wanted} { error "only $added of $wanted register data pins found" }
    log_step "added $added delay cells named hold on register data pins"
}

# Add one hold-named buffer whose output drives nothing, which no rule can classify
if {$kind eq "loose"} {
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set source ""
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            set source [[$inst findITerm Q] getNet]
            break
        }
    }
    if {$source eq "" || $source eq "NULL"} { error "no register output to hang the loose cell on" }
    set number 0
    while {[$block findInst hold$number] ne "NULL"} { incr number }
    set loose [odb::dbInst_create $block $master hold$number]
    [$loose findITerm A] connect $source
    log_step "added [$loose getName] on net [$source getName] with nothing behind it"
}

# Wire the input of an unused spare delay cell to a register output, and leave its own output open
# It is then no spare, and it must fail as a delay cell with no sink.
if {$kind eq "spare"} {
    source tests/timing/spares.tcl
    set spare ""
    dict for {name spare_kind} [unused_spares] {
        if {$spare_kind eq "delay_cells"} {
            set spare [$block findInst $name]
            break
        }
    }
    if {$spare eq ""} { error "no unused spare delay cell" }
    set source ""
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            set source [[$inst findITerm Q] getNet]
            if {$source ne "NULL"} break
        }
    }
    if {$source eq "" || $source eq "NULL"} { error "no register output to wire the spare to" }
    set input [$spare findITerm A]
    set tie [$input getNet]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $source
    log_step "moved [$spare getName] input from [$tie getName] onto net [$source getName]"
}

log_step "writing $::env(HOLD_BAD_DB)"
write_db $::env(HOLD_BAD_DB)
