# Scan enable timing across both levels

source $::env(FLOW_DIR)/common/setup.tcl
set report_path $::env(SCAN_ENABLE_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "corner name=$corner"
source tests/timing/flat_load.tcl

# Set unused spares aside, since a spare flop's scan enable is tied low
source tests/timing/spares.tcl
set spares [unused_spares]
puts $report [spare_line $spares]
log_step "[dict size $spares] unused spares set aside"

# Constrain the test cycle, with the change of the test controls after sclk's fall
set scan_enable_delay $::env(SCAN_ENABLE_DELAY)
read_sdc $::env(SCAN_ENABLE_SDC)
puts $report "input kind=sdc path=$::env(SCAN_ENABLE_SDC)"
puts $report "change after_fall=$scan_enable_delay"
lassign [count_unannotated] unannotated loaded
puts $report "annotation unannotated=$unannotated loaded=$loaded"

# Find a falling-edge flop by its clock pin, where the rise comes half a period after the fall
# A flop that sclk does not reach gives -1.
proc falling_edge {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} continue
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} { return -1 }
        return [expr {$rise > $fall}]
    }
    error "no clock pin on [get_full_name $cell]"
}

# Sort the pins that the test controls must reach
# A capture gate feeds a test multiplexer, and every other integrated gate is a functional one.
log_step "sorting the scan enable and clock gate enable pins"
set capture_gates {u_cclk_scan_gate.u_cell u_pclk_scan_gate.u_cell}
foreach instance $channels { lappend capture_gates $instance/u_rxclk_scan_gate.u_cell }
array set category {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SCE"} continue
    set cell [get_cells -of_objects $pin]
    if {[dict exists $spares [get_full_name $cell]]} continue
    set category([get_full_name $pin]) [lindex {scan_enable_unclocked scan_enable_rise scan_enable_fall} \
        [expr {[falling_edge $cell] + 1}]]
}
set gate_count 0
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
    incr gate_count
    set name [get_full_name $cell]
    set kind [expr {$name in $capture_gates ? "capture_gate" : "functional_gate"}]
    foreach pin_name {GATE SCE} {
        # A functional gate's own enable comes from its logic, so only its test enable is required.
        if {$kind eq "functional_gate" && $pin_name eq "GATE"} continue
        set category($name/$pin_name) $kind
    }
    puts $report "gate name=$name kind=$kind"
}
log_step "[array size category] pins to check, $gate_count integrated clock gates"

# Time every path from the test controls, one worst path a pin
set enables [get_ports {scan_en scan_cap_en[*]}]
foreach {kind delay} {setup max hold min} {
    log_step "timing $kind from scan_en and scan_cap_en"
    set timed($kind) {}
    foreach end [find_timing_paths -from $enables -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        if {![string is double -strict $slack]} { error "no $kind slack at $pin" }
        if {[dict exists $timed($kind) $pin] && [lindex [dict get $timed($kind) $pin] 0] <= $slack} continue
        dict set timed($kind) $pin [list $slack $start]
    }
}

# Write one line a pin, the required ones and every other pin that the controls reach
# scan_en also releases every reset in test mode, so the reset pins are timed from it as well.
set reached [lsort -unique [concat [dict keys $timed(setup)] [dict keys $timed(hold)]]]
foreach pin [lsort [concat [array names category] $reached]] {
    if {[info exists written($pin)]} continue
    set written($pin) 1
    if {[info exists category($pin)]} {
        set kind $category($pin)
    } elseif {[get_property [get_pins $pin] lib_pin_name] eq "RESET_B"} {
        set kind reset
    } else {
        set kind other
    }
    set fields "pin category=$kind name=$pin"
    foreach check {setup hold} {
        if {[dict exists $timed($check) $pin]} {
            lassign [dict get $timed($check) $pin] slack start
            append fields [format " %s=%.3f %s_start=%s" $check $slack $check $start]
        } else {
            append fields " $check=none"
        }
    }
    puts $report $fields
}
puts $report "end pins=[array size written]"
close $report

# Write the worst paths of each check
set paths_file [file rootname $report_path]_paths.txt
set paths [open $paths_file w]
foreach delay {max min} {
    with_output_to_variable text { report_checks -from $enables -path_delay $delay -group_path_count 5 -digits 3 }
    puts $paths $text
}
close $paths
log_step "wrote $report_path and $paths_file"
