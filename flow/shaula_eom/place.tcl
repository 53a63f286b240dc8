# Placement of the top

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/channel.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Buffer every port, clocks and test controls too
set_opt_config -keep_port_buffers 1
buffer_ports -buffer_cell sg13g2_buf_4
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] == 1} {
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match "sg13g2_buf_*" [$master getName]]} {
      continue
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -buffer_name port_[$bterm getName] -net_name port_[$bterm getName]
    incr buffered
  }
}
puts "place: $buffered more input ports buffered by hand"

# Spread the cells, timing-driven
global_placement -timing_driven -density 0.55

# Repair slew, load and setup on the placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Report the placed timing
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_failing_paths -max_count 40 -format tsv -file [file rootname $::env(OUTPUT_DB)]_failing.tsv

# Save the placement, with a DEF for the picture and for sign-off
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
