# Top constraints, functional mode

# Clocks
create_clock -name cclk -period 6.4 [get_ports cclk]
create_clock -name pclk -period 20.0 [get_ports pclk]
foreach index {0 1 2 3} {
    create_clock -name rxclk$index -period 6.4 [get_ports rxclk$index]
}
set_clock_uncertainty -setup 0.2 [get_clocks {cclk rxclk*}]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold test_mode low so that the cclk and pclk multiplexers and each channel's rxclk multiplexer pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every flop loads its functional input and the resets come from their synchronizers.
set_case_analysis 0 [get_ports scan_en]
# Hold the capture enables low, because their gates drive only the test legs of the clock multiplexers, which test_mode deselects.
set_case_analysis 0 [get_ports {scan_cap_en[*]}]
# Hold sclk still, because the tester drives it only in test mode, and it reaches each channel's sclk pin without a multiplexer.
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

# Front end on the north edge, timed against each rxclk pin
foreach index {0 1 2 3} {
    set samples [get_ports [list rx${index}_samples* rx${index}_dwell]]
    set_input_delay -clock rxclk$index -max 3.2 $samples
    set_input_delay -clock rxclk$index -min 1.2 $samples
    set threshold [get_ports rx${index}_threshold*]
    set_output_delay -clock rxclk$index -max 2.9 $threshold
    set_output_delay -clock rxclk$index -min 2.9 $threshold
}

# APB on the south edge, counted from the mean pclk arrival at the port registers
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 8.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 8.0 $apb_outputs

# Result stream on the south edge, counted from the mean cclk arrival at the port registers
set cclk_outside [at_mean_arrival cclk]
set_input_delay {*}$cclk_outside -max 2.6 [get_ports res_ready]
set_input_delay {*}$cclk_outside -min 2.6 [get_ports res_ready]
set_output_delay {*}$cclk_outside -max 2.6 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$cclk_outside -min 2.6 [get_ports {res_valid res_data[*]}]

# Scan ports
# Bound the scan inputs like asynchronous inputs, by one cclk period without a hold check, because they are sampled only while scan_en is high, which this mode holds low.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Drop the hold check of the scan inputs for the same reason.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Bound the scan outputs the same way, because no one samples them in this mode.
set_max_delay 6.4 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Drop the hold check of the scan outputs for the same reason.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Bound rst_n by one cclk period and drop its hold check, because the top and every channel release it through synchronizers.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n for the same reason.
set_false_path -hold -from [get_ports rst_n]
# Bound presetn by one pclk period and drop its hold check, because the APB side releases it through its synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# Drop the hold check of presetn for the same reason.
set_false_path -hold -from [get_ports presetn]
# Bound each rx reset by one rxclk period and drop its hold check, because its channel releases it through a synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
# Drop the hold check of the rx resets for the same reason.
set_false_path -hold -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# APB bridge, pclk to cclk
# Bound the request toggle by one cclk period and drop its hold check, because it enters a two-flop synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_apb.u_port.req_toggle*}] -to [get_cells {u_apb.u_regs.u_req_sync.stage1*}]
# Drop the hold check of the request toggle for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_port.req_toggle*}] -to [get_cells {u_apb.u_regs.u_req_sync.stage1*}]
# Bound the APB side's link level by one cclk period and drop its hold check, because it enters a two-flop synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_apb.u_port.u_alive_sync.stage2*}] -to [get_cells {u_apb.u_regs.u_link_sync.stage1*}]
# Drop the hold check of the link level for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_port.u_alive_sync.stage2*}] -to [get_cells {u_apb.u_regs.u_link_sync.stage1*}]
# Bound the held request by one cclk period and drop its hold check, because it stays still from the toggle until the acknowledge and is read only after the toggle has passed three cclk flops.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_apb.u_port.req_write* u_apb.u_port.req_addr* u_apb.u_port.req_wdata*}] -to [get_clocks cclk]
# Drop the hold check of the held request for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_port.req_write* u_apb.u_port.req_addr* u_apb.u_port.req_wdata*}] -to [get_clocks cclk]

# APB bridge, cclk to pclk
# Bound the acknowledge toggle by one pclk period and drop its hold check, because it enters a two-flop synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_apb.u_regs.ack_toggle*}] -to [get_cells {u_apb.u_port.u_ack_sync.stage1*}]
# Drop the hold check of the acknowledge toggle for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_regs.ack_toggle*}] -to [get_cells {u_apb.u_port.u_ack_sync.stage1*}]
# Bound the core's alive level by one pclk period and drop its hold check, because it enters a two-flop synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_apb.u_regs.alive_stretch[7]*}] -to [get_cells {u_apb.u_port.u_alive_sync.stage1*}]
# Drop the hold check of the alive level for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_regs.alive_stretch[7]*}] -to [get_cells {u_apb.u_port.u_alive_sync.stage1*}]
# Bound the sweep busy level by one pclk period and drop its hold check, because it enters a two-flop synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_seq.sweep_busy*}] -to [get_cells {u_apb.u_port.u_busy_sync.stage1*}]
# Drop the hold check of the busy level for the same reason.
set_false_path -hold -from [get_cells {u_seq.sweep_busy*}] -to [get_cells {u_apb.u_port.u_busy_sync.stage1*}]
# Bound the held answer by one pclk period and drop its hold check, because it stays still until the next request and is read only after the acknowledge has passed three pclk flops.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_apb.u_regs.ack_rdata* u_apb.u_regs.ack_err*}] -to [get_clocks pclk]
# Drop the hold check of the held answer for the same reason.
set_false_path -hold -from [get_cells {u_apb.u_regs.ack_rdata* u_apb.u_regs.ack_err*}] -to [get_clocks pclk]
