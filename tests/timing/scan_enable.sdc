# Scan enable timing, test mode

# Clock
# sclk is defined at its port and reaches every tree through its capture gate and test multiplexer.
create_clock -name sclk -period 40.0 [get_ports sclk]
set_clock_uncertainty -setup 0.2 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]
set_propagated_clock [get_clocks sclk]

# Mode
# Hold test_mode high so that sclk drives the cclk and pclk trees and each channel's rxclk tree.
set_case_analysis 1 [get_ports test_mode]
# Hold the functional clocks and the front-end resets still, because the test multiplexers and the reset logic shut them out in test mode.
set_case_analysis 0 [get_ports {cclk pclk rxclk0 rxclk1 rxclk2 rxclk3 rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test controls
# Count the change from sclk's fall at the pin, 10 ns after it, which is the stated 30 ns after the
# rise. Against the fall the timer picks the right edges for both flop types: hold at the last shift
# edge before the change and setup at the capture edge after it. Against the rise it would time the
# falling-edge flops to the fall 10 ns before the change.
set_input_delay -clock sclk -clock_fall $scan_enable_delay [get_ports {scan_en scan_cap_en[*]}]
