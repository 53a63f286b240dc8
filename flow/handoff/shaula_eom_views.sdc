# Top constraints for its timing views

# Clocks
# Every clock port gets its functional clock, and sclk its own, so that each arc is related to the
# pin that clocks it in either mode.
create_clock -name cclk -period 6.4 [get_ports cclk]
create_clock -name pclk -period 20.0 [get_ports pclk]
foreach index {0 1 2 3} {
    create_clock -name rxclk$index -period 6.4 [get_ports rxclk$index]
}
create_clock -name sclk -period 40.0 [get_ports sclk]

# Mode
# Leave test_mode, scan_en and scan_cap_en free, so that every tree carries its own clock and sclk
# alike and every flop keeps its functional and its scan arcs.

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads at the ports
# No driving cell is set, because the view would count it into every arc and the chip has its own.
set_load 0.020 [all_outputs]
