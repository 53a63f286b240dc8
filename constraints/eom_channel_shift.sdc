# Channel constraints, scan shift mode

# Clocks
# The top drives sclk into the channel's sclk port, which reaches the rxclk tree through the test
# multiplexer, and through its own cclk tree into the cclk port. The two ports see the scan clock at
# times that the top sets, so each gets a clock of its own and each tree's ports count from their own.
create_clock -name sclk -period 40.0 [get_ports sclk]
create_clock -name cclk -period 40.0 [get_ports cclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold test_mode high so that the rxclk multiplexer passes sclk and every reset comes from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_cap_en high. scan_en opens the sclk gate in shift whatever the enable, but the sign-off
# timer's case analysis reads the gate's enable pin alone and would stop sclk there if it were held low.
set_case_analysis 1 [get_ports scan_cap_en]
# Hold rxclk and rx_rst_n still, because the test multiplexers shut out the front end in test mode.
set_case_analysis 0 [get_ports {rxclk rx_rst_n}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Front end, counted from the mean sclk arrival at the rxclk tree's registers
set sclk_outside [at_mean_arrival sclk]
set_input_delay {*}$sclk_outside -max 8.0 [get_ports {rx_samples[*] rx_dwell}]
set_input_delay {*}$sclk_outside -min 1.0 [get_ports {rx_samples[*] rx_dwell}]
set_output_delay {*}$sclk_outside -max 8.0 [get_ports {rx_threshold[*]}]
set_output_delay {*}$sclk_outside -min 0.0 [get_ports {rx_threshold[*]}]

# Channel bus, counted from the mean scan clock arrival at the cclk tree's registers
set bus_inputs [get_ports {cb_req cb_write cb_addr[*] cb_wdata[*] cb_start cb_code[*] cb_ref cb_clear cb_free cb_rd cb_rd_addr[*]}]
set bus_outputs [get_ports {cb_ack cb_err cb_rdata[*] cb_ready cb_busy cb_count[*] cb_rd_data[*] cb_ref_flags[*]}]
set cclk_outside [at_mean_arrival cclk]
set_input_delay {*}$cclk_outside -max 8.0 $bus_inputs
set_input_delay {*}$cclk_outside -min 1.0 $bus_inputs
set_output_delay {*}$cclk_outside -max 8.0 $bus_outputs
set_output_delay {*}$cclk_outside -min 0.0 $bus_outputs

# Scan ports, on the clock of their chain's end flop
set scan_input_min 1.0
set scan_input_max 8.0
set scan_output_min 0.0
set scan_output_max 8.0
source constraints/eom_channel_scan.sdc

# Asynchronous resets
set_input_delay -clock cclk 0.0 [get_ports rst_n]
# Bound the raw reset by one functional period and drop its hold check, because in test mode it
# reaches the reset synchronizers' own flops asynchronously, and scan_en holds every other reset off.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the raw reset for the same reason.
set_false_path -hold -from [get_ports rst_n]

# Crossings
set control_clock cclk
set sample_clock sclk
source constraints/eom_channel_crossings.sdc
