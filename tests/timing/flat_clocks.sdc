# Flat view clocks

# The top's own clocks reach each channel's rxclk and cclk ports, and the top's test_mode, scan_en
# and sclk case values pass through the port buffers to each channel's rxclk multiplexer
# (u_channel*/u_rxclk_mux.u_cell), so the channel's own clock definitions are not read here.
set_propagated_clock [all_clocks]
