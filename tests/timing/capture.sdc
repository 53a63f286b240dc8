# Scan capture timing of one domain, test mode

# Clock
# The capture clock is defined at the enabled gate's output alone. The kit models the gate by one
# CLK-to-GCLK arc, which passes sclk whatever the enable, so a clock at the sclk port would reach
# every domain through its gate.
create_clock -name capture -period 40.0 $capture_source
set_clock_uncertainty -setup 0.2 [get_clocks capture]
set_clock_uncertainty -hold 0.05 [get_clocks capture]
set_propagated_clock [get_clocks capture]

# Mode
# Hold test_mode high so that the test multiplexers pass the gated sclk.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low so that every flop loads its functional input, as in the capture pulse.
set_case_analysis 0 [get_ports scan_en]
# Hold the enabled bits high and the others low, as the tester does through a pattern.
foreach bit {0 1 2 3 4 5} {
    set_case_analysis [expr {$bit in $capture_bits}] [get_ports "scan_cap_en\[$bit\]"]
}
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
