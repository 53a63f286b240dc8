# Release 1.3 sign-off: functional ECO of the top

include = "signoff/shaula_eom.limits.toml"
design = "eco3/design.json"
patience = 4

[files]
synth = "build/shaula_eom_eco3/synth.v"
def = "build/shaula_eom_eco3/final.def"
gds = "build/shaula_eom_eco3/final.gds"

# Release 1.2's routed top is the start, with release 1.3's channel in its four places. The ECO adds
# its cells (eco3_*) in free sites and removes the gates that the changed logic leaves without a load.
# No register is added or removed: the held request, the Q table's address and data and the Q table's
# enables keep their cells and lose only their asynchronous reset. A setup round on the extracted
# wires then resizes cells of the channel-bus read paths and of the threshold outputs, which the new
# channel's views slow down, and moves four of them by a few sites.
[frozen]
start = "build/shaula_eom_eco2/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # Reset buffers that fed only registers which have no reset now
  "rebuffer2800", "rebuffer2807", "rebuffer2814", "rebuffer3752", "rebuffer3765", "rebuffer3831",
  "rebuffer3853",
  # Cells that the setup round on the extracted wires resized and moved by a few sites to fit
  "rebuffer1647", "rebuffer3924", "rebuffer7534", "rebuffer8381",
]
reason = "functional ECO of the top (APB request held without reset, Q table pins changing only at cclk edges) on release 1.2's routed top"

# Size of the ECO, set from the netlist patch before the first ECO sign-off run (runs/eco3.rst)
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 150

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "eom_channel"
lef = "build/eom_channel_eco3/views/eom_channel.lef"
gds = "build/eom_channel_eco3/final.gds"
lib = { slow = "build/eom_channel_eco3/views/eom_channel_slow.lib", typical = "build/eom_channel_eco3/views/eom_channel_typ.lib", fast = "build/eom_channel_eco3/views/eom_channel_fast.lib" }
report = "build/signoff/eom_channel_eco3/report.json"

[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/shaula_eom_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/shaula_eom_shift.sdc"]

# Scan shift, the project's own budgets on sclk
[[timing.port]]
name = ["scan_in*", "rx*_samples*", "rx*_dwell", "psel", "penable", "pwrite", "paddr*", "pwdata*", "res_ready"]
modes = ["shift"]
input_ns = [2.0, 8.0]

[[timing.port]]
name = ["scan_out*", "rx*_threshold*", "prdata*", "pready", "pslverr", "res_valid", "res_data*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Clock-domain crossings between pclk and cclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_port.req_toggle", "u_apb.u_regs.ack_toggle", "u_seq.sweep_busy"]
reason = "request and acknowledge toggles of the APB bridge and the sweep's busy level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_port.req_addr", "u_apb.u_port.req_wdata", "u_apb.u_port.req_write"]
reason = "the APB request, held stable from the request toggle until its acknowledge, or until the core side has seen the link drop after a presetn, taken by the core side when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.ack_rdata", "u_apb.u_regs.ack_err"]
reason = "the answer to a request, held from the acknowledge toggle until the next request, taken by the APB side when the synchronized toggle arrives"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asynchronous reset pins, released in each domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.u_port.u_alive_sync.stage2", "u_apb.u_regs.alive_stretch[7]"]
modes = ["func"]
reason = "each side's view of its partner's reset, used as a synchronous clear of the handshake so that both ends restart together"

# Inputs passed on to the channels
[[crossing]]
scheme = "other"
from = ["rst_n", "rx*_rst_n"]
to = ["u_channel*.rst_n", "u_channel*.rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets passed to the channels, which release them through their own reset synchronizers, checked at the channel's level"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "scan data, which moves only in shift mode; in this mode scan_en holds every flop on its functional input"
