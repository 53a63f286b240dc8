# Release 1.4 sign-off: the top on the new channel's views

include = "signoff/shaula_eom.limits.toml"
design = "eco4/design.json"
patience = 4

[files]
synth = "build/shaula_eom_eco4/synth.v"
def = "build/shaula_eom_eco4/final.def"
gds = "build/shaula_eom_eco4/final.gds"

# Release 1.3's routed top is the start, with release 1.4's channel in its four places. The legs stage
# makes two delay cells of the channels' sclk legs buffers and adds one to each of two legs, and the
# setup round on the extracted wires resizes six cells of the channel-bus and threshold paths and
# moves two of them by a few sites to fit. Resized cells that stay in place need no entry. The top's
# RTL is release 1.3's.
[frozen]
start = "build/shaula_eom_eco3/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # sclk leg cells set again for the new channel, and the two channels whose sclk pin each new cell drives
  "sclk_leg_delay8008", "sclk_leg_delay8009", "sclk_leg_delay9568", "sclk_leg_delay9569", "u_channel1", "u_channel2",
  # Cells that the setup round on the extracted wires resized and moved by a few sites to fit
  "rebuffer3130", "rebuffer8680",
]
reason = "sclk legs of the channels set again for release 1.4's channel, and a setup round on the top's extracted wires"

# Size of the change, set from the layout and a run of the frozen check alone before the first full
# sign-off run (runs/eco4.rst)
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 50

# The kit's rule TM2.bR (wide-line space of TopMetal2), which the kit's deck of this machine does not
# find between two wide lines, by the project's own deck; make eco4-wide-space shows it failing on
# release 1.3's top
[decks]
own = ["tests/drc/topmetal2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "eom_channel"
lef = "build/eom_channel_eco4/views/eom_channel.lef"
gds = "build/eom_channel_eco4/final.gds"
lib = { slow = "build/eom_channel_eco4/views/eom_channel_slow.lib", typical = "build/eom_channel_eco4/views/eom_channel_typ.lib", fast = "build/eom_channel_eco4/views/eom_channel_fast.lib" }
report = "build/signoff/eom_channel_eco4/report.json"

[[mode]]
name = "func"
sdc = ["build/eco4/src/constraints/shaula_eom_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco4/src/constraints/shaula_eom_shift.sdc"]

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
