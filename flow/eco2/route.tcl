# Routed spares from the spliced DEF

set ::env(CORNER) slow
source $::env(FLOW_DIR)/common/setup.tcl
set level_views $::env(FLOW_DIR)/$design/block_views.tcl
if {[file exists $level_views]} { source $level_views }
source $::env(FLOW_DIR)/eco/start_layout.tcl
source $::env(FLOW_DIR)/eco2/route_changes.tcl

read_def $::env(ROUTED_DEF)
read_start_layout $::env(START_LAYOUT)
set block [ord::get_db_block]
file mkdir $build/reports

# Keep the spares and their tie nets out of repair again, which the DEF does not record
set tie_nets 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
        incr tie_nets
    }
}

# Count the held route's violations from its report
set drc_report $build/reports/eco2_route_held_drc.rpt
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type:} $text]
if {!$violations && [string trim $text] ne ""} { error "no violation count in the non-empty $drc_report" }

# Check the spliced wiring for opens and the new wires for antennas
set wiring_faults [check_wiring]
log_step "wiring faults: $wiring_faults"
set antenna_nets [check_antennas]
log_step "antenna nets: $antenna_nets"
check_placement

report_route_changes eco2_route_held held $tie_nets $violations $antenna_nets
if {$wiring_faults} { error "$wiring_faults wiring faults in $::env(ROUTED_DEF)" }

log_step "writing $::env(OUTPUT_DB)"
write_db $::env(OUTPUT_DB)
