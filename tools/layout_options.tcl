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

# Leave out the layout tool's own cures of nets that neighbours could disturb, which no sign-off
# limit asks for. In a session with one corner loaded, design repair on the top's global routes
# otherwise put 11,484 buffers on nets into or over the channels, 113,000 um2 or 22% of the top's
# cells.
set tool_setting_commands {{set_signoff_parts -noise_cures 0}}
