# Channel constraints for its timing views

# Clocks
# One view serves both modes at the top, so every clock port gets a clock of its own and each arc is
# related to the pin that clocks it. In shift mode the top brings sclk to the sclk pin, which reaches
# the rxclk tree through the channel's test multiplexer, and to the cclk pin through its own tree.
create_clock -name rxclk -period 6.4 [get_ports rxclk]
create_clock -name cclk -period 6.4 [get_ports cclk]
create_clock -name sclk -period 40.0 [get_ports sclk]

# Mode
# Leave test_mode and scan_en free, so that the rxclk tree carries rxclk and sclk alike and every flop
# has its functional and its scan arcs.
# Hold scan_cap_en high, so that the view keeps its sclk arcs whichever timer writes it. The enable is
# static, and the sign-off timer's case analysis reads the gate's enable pin alone, without scan_en.
set_case_analysis 1 [get_ports scan_cap_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads at the ports
# No driving cell is set, because the view would count it into every arc and the top has its own.
set_load 0.020 [all_outputs]
