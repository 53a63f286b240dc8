# Layout tool options

# Buffer the nets of ports under case analysis too, scan_en among them, which would else keep all
# their loads
set repair_design_options {-case_ports}

# Bound the tree builder's skew, which it would else spend on data paths
set cts_options {-max_skew 0.3}

# Keep a buffer of its own at every port through all repairs
set opt_config_options {-keep_port_buffers 1}
