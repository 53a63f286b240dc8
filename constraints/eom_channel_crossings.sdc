# Channel clock-domain crossings

# Every crossing below gets one destination period (6.4 ns, rxclk and cclk alike) without clock
# latency, and no hold check. A synchronizer's first stage or a register that only loads after a
# synchronized toggle catches each of them, so a late or early change costs at most one cycle.
# The mode's constraints name the clock of each side: cclk and rxclk, or in shift mode cclk and sclk,
# where scan_en makes every flop load its scan input and no crossing's data is ever taken.

# Data inputs of a clock's registers, scan inputs left out
# Each crossing ends at a functional input, so the scan path into the same register stays timed in
# shift mode, where it is real.
proc crossing_ends {clock} {
    set ends {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] ni {SCD SCE RESET_B}} { lappend ends $pin }
    }
    return $ends
}

# Control side to sample side (cclk to rxclk)

# Bound the kill level into the sample side's reset synchronizer, which it clears asynchronously.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_control.kill*}] -to [get_pins {u_rx_reset.stage*/RESET_B}]
# Drop the hold check of the kill level for the same reason.
set_false_path -hold -from [get_cells {u_control.kill*}] -to [get_pins {u_rx_reset.stage*/RESET_B}]

# Bound the request and free toggles into their synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [all_registers -clock $control_clock] -to [get_pins {u_link.u_sync_toggles.stage1*/D}]
# Drop the hold check of the toggles into their synchronizer.
set_false_path -hold -from [all_registers -clock $control_clock] -to [get_pins {u_link.u_sync_toggles.stage1*/D}]

# Bound the reset echo into its synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [all_registers -clock $control_clock] -to [get_pins {u_link.u_sync_echo.stage1*/D}]
# Drop the hold check of the reset echo into its synchronizer.
set_false_path -hold -from [all_registers -clock $control_clock] -to [get_pins {u_link.u_sync_echo.stage1*/D}]

# Bound the request operation and data, which stay still from the request toggle to its acknowledge,
# and are loaded on the sample side only after the toggle has passed its synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_control.req_op* u_control.req_data*}] -to [crossing_ends $sample_clock]
# Drop the hold check of the request operation and data for the same reason.
set_false_path -hold -from [get_cells {u_control.req_op* u_control.req_data*}] -to [crossing_ends $sample_clock]

# Sample side to control side (rxclk to cclk)

# Bound the sample side's reset report into its synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [all_registers -clock $sample_clock] -to [get_pins {u_control.u_sync_reset.stage1*/D}]
# Drop the hold check of the reset report into its synchronizer.
set_false_path -hold -from [all_registers -clock $sample_clock] -to [get_pins {u_control.u_sync_reset.stage1*/D}]

# Bound the heartbeat, lock and correlator levels into their synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [all_registers -clock $sample_clock] -to [get_pins {u_control.u_sync_levels.stage1*/D}]
# Drop the hold check of the levels into their synchronizer.
set_false_path -hold -from [all_registers -clock $sample_clock] -to [get_pins {u_control.u_sync_levels.stage1*/D}]

# Bound the acknowledge and full toggles into their synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [all_registers -clock $sample_clock] -to [get_pins {u_control.u_sync_toggles.stage1*/D}]
# Drop the hold check of the acknowledge and full toggles into their synchronizer.
set_false_path -hold -from [all_registers -clock $sample_clock] -to [get_pins {u_control.u_sync_toggles.stage1*/D}]

# Bound the acknowledge status, which stays still from the acknowledge toggle until the next request
# and is loaded on the control side only after the toggle has passed its synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_link.ack_status*}] -to [crossing_ends $control_clock]
# Drop the hold check of the acknowledge status for the same reason.
set_false_path -hold -from [get_cells {u_link.ack_status*}] -to [crossing_ends $control_clock]

# Bound the record flags, which change only with a bank's full toggle and then stay still until the
# next record is written, and are loaded on the control side only after that toggle has passed its
# synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_dwell.record_flags*}] -to [crossing_ends $control_clock]
# Drop the hold check of the record flags for the same reason.
set_false_path -hold -from [get_cells {u_dwell.record_flags*}] -to [crossing_ends $control_clock]

# Bound the reference dwell flags, which are latched at the end of the reference dwell before the copy,
# stay still until the next reference dwell ends, and are loaded on the control side only after the
# full toggle has passed its synchronizer.
set_max_delay 6.4 -ignore_clock_latency -from [get_cells {u_dwell.reference_flags*}] -to [crossing_ends $control_clock]
# Drop the hold check of the reference dwell flags for the same reason.
set_false_path -hold -from [get_cells {u_dwell.reference_flags*}] -to [crossing_ends $control_clock]
