# Channel constraints, functional mode

# Clocks
create_clock -name rxclk -period 6.4 [get_ports rxclk]
create_clock -name cclk -period 6.4 [get_ports cclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold test_mode low so that the rxclk multiplexer passes rxclk and every reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_cap_en low, because its gate drives only the test leg of the rxclk multiplexer, which test_mode deselects.
set_case_analysis 0 [get_ports scan_cap_en]
# Hold sclk still, because the top drives it only in test mode.
set_case_analysis 0 [get_ports sclk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Front end on the north edge, timed against the rxclk pin
set rx_inputs [get_ports {rx_samples[*] rx_dwell}]
set_input_delay -clock rxclk -max 3.3 $rx_inputs
set_input_delay -clock rxclk -min 1.1 $rx_inputs
# Ask 0.2 ns more of the threshold outputs than the top's buffers need, because the top's late derate
# scales the channel's arc again, and the arc must stay near 2.9 ns for the top's 2.9 ns output delay.
set_output_delay -clock rxclk -max 3.3 [get_ports {rx_threshold[*]}]
set_output_delay -clock rxclk -min 2.9 [get_ports {rx_threshold[*]}]

# Channel bus on the south edge, counted from the mean cclk arrival at the port registers
set bus_inputs [get_ports {cb_req cb_write cb_addr[*] cb_wdata[*] cb_start cb_code[*] cb_ref cb_clear cb_free cb_rd cb_rd_addr[*]}]
set bus_outputs [get_ports {cb_ack cb_err cb_rdata[*] cb_ready cb_busy cb_count[*] cb_rd_data[*] cb_ref_flags[*]}]
set cclk_outside [at_mean_arrival cclk]
set_input_delay {*}$cclk_outside -max 4.0 $bus_inputs
set_input_delay {*}$cclk_outside -min 0.4 $bus_inputs
set_output_delay {*}$cclk_outside -max 4.0 $bus_outputs
set_output_delay {*}$cclk_outside -min 0.0 $bus_outputs

# Scan ports, on the clock of their chain's end flop
set scan_input_min 0.4
set scan_input_max 2.0
set scan_output_min 0.0
set scan_output_max 2.0
source constraints/eom_channel_scan.sdc

# Asynchronous resets
set_input_delay -clock cclk 0.0 [get_ports rst_n]
set_input_delay -clock rxclk 0.0 [get_ports rx_rst_n]
# Bound the raw resets by one period and drop their hold check, because each is released through a synchronizer of its own domain.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n rx_rst_n}]
# Drop the hold check of the raw resets for the same reason.
set_false_path -hold -from [get_ports {rst_n rx_rst_n}]

# Crossings
set control_clock cclk
set sample_clock rxclk
source constraints/eom_channel_crossings.sdc
