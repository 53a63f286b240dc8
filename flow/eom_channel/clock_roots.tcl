# Channel clock roots

# Find each tree's root: the rxclk test multiplexer's output and the cclk port's buffer
set block [ord::get_db_block]
set mux [$block findInst u_rxclk_mux.u_cell]
if {$mux eq "NULL"} { error "no rxclk test multiplexer u_rxclk_mux.u_cell" }
set rxclk_root [[[$mux findITerm X] getNet] getName]
set cclk_net [[$block findBTerm cclk] getNet]
set cclk_loads [$cclk_net getITerms]
if {[llength $cclk_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $cclk_loads 0] getInst] getMaster] getName]]} {
    set cclk_net [[[[lindex $cclk_loads 0] getInst] findITerm X] getNet]
}
set cclk_root [$cclk_net getName]
