# Release 1.4 sign-off: the channel laid out again from the repaired checker, with spare cells

include = "signoff/eom_channel.limits.toml"
design = "eco4/eom_channel.json"
patience = 4

[files]
synth = "build/eom_channel_r14/synth.v"
def = "build/eom_channel_eco4/final.def"
gds = "build/eom_channel_eco4/final.gds"

# The repaired RTL's new layout, in release 1.3's outline and pins, is the start. Spare groups go into
# free sites in place of fill, with their own tie cells, and no start cell moves. The spare flops are
# new sinks of no clock: their clock pins are tied low, but the clock-tree item counts every added flop.
[frozen]
start = "build/eom_channel_r14/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_flop_*"]
reason = "unused spare flops of the spare groups, clock pins tied low, in no scan chain"

# Size of the spare change, set from the spare plan and the trial route before the first sign-off run
# (runs/eco4.rst)
[[goal]]
figure = "cells_added"
max = 598

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's Q table, which the channel's bench builds with the rest of the top
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/eom_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eom_channel_shift.sdc"]

# Front end, timed at the pins since rxclk arrives with the data
[[timing.port]]
name = ["rx_samples*", "rx_dwell"]
modes = ["func"]
input_ns = [1.1, 3.3]
against = "pin"

[[timing.port]]
name = "rx_threshold*"
modes = ["func"]
output_ns = [2.9, 3.1]
against = "pin"

# Channel bus, from the mean cclk arrival at the port registers
[[timing.port]]
name = ["cb_req", "cb_write", "cb_addr*", "cb_wdata*", "cb_start", "cb_code*", "cb_ref", "cb_clear", "cb_free", "cb_rd", "cb_rd_addr*"]
modes = ["func"]
input_ns = [0.4, 4.0]

[[timing.port]]
name = ["cb_ack", "cb_err", "cb_rdata*", "cb_ready", "cb_busy", "cb_count*", "cb_rd_data*", "cb_ref_flags*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan ports in functional mode, on the clock of their chain's end flop
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.4, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan shift
[[timing.port]]
name = ["scan_in*", "rx_samples*", "rx_dwell", "cb_req", "cb_write", "cb_addr*", "cb_wdata*", "cb_start", "cb_code*", "cb_ref", "cb_clear", "cb_free", "cb_rd", "cb_rd_addr*"]
modes = ["shift"]
input_ns = [1.0, 8.0]

[[timing.port]]
name = ["scan_out*", "rx_threshold*", "cb_ack", "cb_err", "cb_rdata*", "cb_ready", "cb_busy", "cb_count*", "cb_rd_data*", "cb_ref_flags*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Clock-domain crossings between rxclk and cclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.free_toggle", "u_control.req_toggle", "u_control.u_sync_reset.stage2", "u_dwell.full_toggle", "u_link.ack_toggle", "u_link.heartbeat", "u_link.sample_reset", "u_link.status"]
reason = "request, acknowledge, full and free toggles of the handshakes and the bank ring, the reset echo, the activity heartbeat and the lock levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.req_data", "u_control.req_op"]
reason = "request data held stable from the request toggle until its acknowledge, taken on the sample side only when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_dwell.record_flags"]
reason = "flags of the last record, held from the full toggle until the next dump, taken by the control side when the synchronized full toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_dwell.reference_flags"]
reason = "flags of the last reference dwell, latched when that dwell ends before its copy and held until the next reference dwell ends, taken by the control side when the synchronized full toggle of a copy bank arrives"

[[crossing]]
scheme = "qualified"
from = ["u_link.ack_status"]
reason = "acknowledge status held from the acknowledge toggle until the next request, taken by the control side when the synchronized toggle arrives"

# Resets
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released in each domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.kill"]
modes = ["func"]
reason = "the control side's reset of a sample side that timed out or lost its clock, asserted asynchronously and released through the rxclk reset synchronizer"
