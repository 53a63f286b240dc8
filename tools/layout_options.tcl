# Layout tool options

# Buffer the nets of ports under case analysis too, scan_en among them, which would else keep all
# their loads
set repair_design_options {-case_ports}

# Build balanced trees with no skew on purpose, which later timing repairs then keep as built, so
# that the early clock taps set after the tree keep their lead. Keep the test multiplexers whole:
# a clone of the pclk multiplexer took sclk ahead of the padded leg, 3.6 ns early in shift mode.
set cts_options {-max_skew 0 -no_gate_clones}

# Keep a buffer of its own at every port through all repairs
set opt_config_options {-keep_port_buffers 1}
