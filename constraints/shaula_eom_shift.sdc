# Top constraints, scan shift mode

# Clock
# sclk is defined once, at its port, and reaches every root through the test multiplexers.
# No latency is set on its legs: the clock tree pads them so that every tree lands within 0.8 ns of the others.
create_clock -name sclk -period 40.0 [get_ports sclk]
set_clock_uncertainty -setup 0.2 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# Mode
# Hold test_mode high so that sclk drives the cclk and pclk trees and each channel's rxclk tree.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every flop loads its scan input and every reset is held inactive.
set_case_analysis 1 [get_ports scan_en]
# Hold the capture enables high. scan_en opens all six sclk gates in shift whatever the enables, but the
# sign-off timer's case analysis reads each gate's enable pin alone and would stop sclk at a gate held low.
set_case_analysis 1 [get_ports {scan_cap_en[*]}]
# Hold the front-end clocks and resets still, because each channel's test multiplexer and reset logic shut them out in test mode.
set_case_analysis 0 [get_ports {rxclk0 rxclk1 rxclk2 rxclk3 rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains, counted from the mean sclk arrival at the port registers
set sclk_outside [at_mean_arrival sclk]
set_input_delay {*}$sclk_outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$sclk_outside -min 2.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sclk_outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$sclk_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, held steady by the tester and strobed like the scan outputs
set held_inputs [get_ports {rx*_samples[*] rx*_dwell psel penable pwrite paddr[*] pwdata[*] res_ready}]
set strobed_outputs [get_ports {rx*_threshold[*] prdata[*] pready pslverr res_valid res_data[*]}]
set_input_delay {*}$sclk_outside -max 8.0 $held_inputs
set_input_delay {*}$sclk_outside -min 2.0 $held_inputs
set_output_delay {*}$sclk_outside -max 8.0 $strobed_outputs
set_output_delay {*}$sclk_outside -min 0.0 $strobed_outputs

# Test reset
# Bound rst_n by half the sclk period and drop its hold check, because it reaches only the asynchronous inputs of the reset synchronizers while scan_en is high.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n for the same reason.
set_false_path -hold -from [get_ports rst_n]

# APB bridge crossings
# scan_en makes every flop load its scan input in this mode, so no path of the bridge between the
# pclk and cclk trees is ever taken. The kit's scan flops keep their D checks, so each crossing keeps
# its functional bound, and ends at functional inputs so that the scan paths into the same flops
# keep their hold checks.
proc functional_ends {} {
    set ends {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] ni {SCD SCE RESET_B}} { lappend ends $pin }
    }
    return $ends
}
# Bound the request toggle into its synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_apb.u_port.req_toggle*}] -to [get_pins {u_apb.u_regs.u_req_sync.stage1*/D}]
# Drop the hold check of the request toggle for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_port.req_toggle*}] -to [get_pins {u_apb.u_regs.u_req_sync.stage1*/D}]
# Bound the APB side's link level into its synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_apb.u_port.u_alive_sync.stage2*}] -to [get_pins {u_apb.u_regs.u_link_sync.stage1*/D}]
# Drop the hold check of the link level for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_port.u_alive_sync.stage2*}] -to [get_pins {u_apb.u_regs.u_link_sync.stage1*/D}]
# Bound the held request, which the core side reads only after the toggle.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_apb.u_port.req_write* u_apb.u_port.req_addr* u_apb.u_port.req_wdata*}] -to [functional_ends]
# Drop the hold check of the held request for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_port.req_write* u_apb.u_port.req_addr* u_apb.u_port.req_wdata*}] -to [functional_ends]
# Bound the acknowledge toggle into its synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_apb.u_regs.ack_toggle*}] -to [get_pins {u_apb.u_port.u_ack_sync.stage1*/D}]
# Drop the hold check of the acknowledge toggle for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_regs.ack_toggle*}] -to [get_pins {u_apb.u_port.u_ack_sync.stage1*/D}]
# Bound the core's alive level into its synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_apb.u_regs.alive_stretch[7]*}] -to [get_pins {u_apb.u_port.u_alive_sync.stage1*/D}]
# Drop the hold check of the alive level for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_regs.alive_stretch[7]*}] -to [get_pins {u_apb.u_port.u_alive_sync.stage1*/D}]
# Bound the sweep busy level into its synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_seq.sweep_busy*}] -to [get_pins {u_apb.u_port.u_busy_sync.stage1*/D}]
# Drop the hold check of the busy level for the same reason.
set_false_path -hold -from [get_cells {u_seq.sweep_busy*}] -to [get_pins {u_apb.u_port.u_busy_sync.stage1*/D}]
# Bound the held answer, which the APB side reads only after the acknowledge.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_apb.u_regs.ack_rdata* u_apb.u_regs.ack_err*}] -to [functional_ends]
# Drop the hold check of the held answer for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_regs.ack_rdata* u_apb.u_regs.ack_err*}] -to [functional_ends]
