# Bad copies of the ECO top for the hold report

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$design/block_views.tcl

read_db $::env(HOLD_DB)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set kind $::env(HOLD_BAD)
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set name eco1_hold_$kind
if {[$block findInst $name] ne "NULL"} { error "$name is already in $::env(HOLD_DB)" }

# Find the first top register with a clocked data pin
proc first_register {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        if {![llength [get_property [sta::find_pin [$inst getName]/D] clock_domains]]} continue
        return $inst
    }
    error "no top register with a clocked data pin"
}

# Put a buffer between a net and one of its loads, which moves to a net of its own
proc split_load {inst load} {
    set net [$load getNet]
    set name [$inst getName]
    set after [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $load disconnect
    $load connect $after
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $after
    log_step "put $name between net [$net getName] and [[$load getInst] getName]/[[$load getMTerm] getName]"
}

# Place the buffer at scan_out[0], which the rule must count under port although the port is a scan output
if {$kind eq "port"} {
    set port [$block findBTerm {scan_out[0]}]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no connected scan_out\[0\]" }
    set net [$port getNet]
    set cell [odb::dbInst_create $block $buffer $name]
    set after [odb::dbNet_create $block ${name}_net]
    $port disconnect
    $port connect $after
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $after
    log_step "put $name between net [$net getName] and port scan_out\[0\]"
}

# Place the buffer at a register's data pin, away from every output
if {$kind eq "inner"} {
    set register [first_register]
    split_load [odb::dbInst_create $block $buffer $name] [$register findITerm D]
}

# Hang the buffer on a register's output with nothing behind it
if {$kind eq "loose"} {
    set register [first_register]
    set cell [odb::dbInst_create $block $buffer $name]
    [$cell findITerm A] connect [[$register findITerm Q] getNet]
    log_step "added $name on net [[[$register findITerm Q] getNet] getName] with nothing behind it"
}

if {[$block findInst $name] eq "NULL"} { error "unknown kind $kind" }
log_step "writing $::env(HOLD_BAD_DB)"
write_db $::env(HOLD_BAD_DB)
