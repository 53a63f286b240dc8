# Abstract and netlists of a routed level

source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
read_db $::env(INPUT_DB)
set out $::env(HANDOFF_WORK)
file mkdir $out

# Write the abstract, every used layer closed over the die
write_abstract_lef -bloat_occupied_layers $out/${design}_abstract.lef
log_step "wrote $out/${design}_abstract.lef"

# Write the netlist without and with supply pins
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
log_step "wrote $out/$design.v and $out/${design}_pg.v"
