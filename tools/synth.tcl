# Synthesis script

lassign $argv top file_list sdc_file netlist report_dir block_libs

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $pdk/sg13g2_stdcell
set srams $pdk/sg13g2_sram

set_thread_count 4

# Read the slow corner, SRAM views last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# Read the timing views of hardened blocks, which then stand as black boxes
foreach lib $block_libs {
    read_liberty $lib
}

# Read the technology and cell LEF for wire estimates
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}

# Bar cells that layout adds or swaps in later
# Scan flops with a plain reset come from the scan swap after the floorplan, delay cells from hold
# repair, and the plain clock gate would bypass the test enable that the design's wrapper carries.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Keep every register of the text
# The sign-off RTL check pairs registers by name and cannot follow joined or constant ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
read_rtl -top $top {*}$files
link_design $top

# Keep instantiated clock gates and clock multiplexers, even where always enabled
set kept {}
foreach pattern {sg13g2_slgcp_1 sg13g2_mux2_2} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $pattern"] { lappend kept $cell }
}
if {[llength $kept]} { set_dont_touch $kept }

# Read the functional constraints, which source the port-budget helper
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the inner stages beside the netlist, as hints for the equivalence check
synthesize -effort medium -stages [file dirname $netlist]/synth_stages

# Write the netlist and reports
file mkdir $report_dir
write_netlist $netlist
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
