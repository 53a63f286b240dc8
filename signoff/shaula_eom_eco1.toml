# Release 1.1 sign-off: functional ECO of the top

include = "signoff/shaula_eom.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/shaula_eom_eco1/synth.v"
def = "build/shaula_eom_eco1/final.def"
gds = "build/shaula_eom_eco1/final.gds"

# Release 1.0's routed top is the start. The ECO adds its cells in free sites, removes the gates
# that the changed next-state logic leaves without a load, and moves no other cell. No register
# is added or removed: the answer registers u_apb.u_regs.ack_rdata and ack_err keep their cells
# and lose only their reset. The added cells, all named eco1_*, are the new logic of the bridge,
# one buffer on the late channel-bus path into the answer registers (eco1_setup_*) and the hold
# cells at the result and threshold outputs (eco1_hold_*); the check lists only removed cells.
[frozen]
start = "build/shaula_eom/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # Old next-state gates of u_apb.u_port.state, pready and pslverr
  "_23839_", "_23840_", "_23843_", "_39557_", "_39558_", "_39641_", "_39644_", "_40075_",
  "_40076_", "_40077_",
  # Old next-state gates of u_apb.u_port.core_lost, whose clear now also acts in the drain state
  "_39966_", "_39967_", "_39968_", "_39969_", "_39970_", "_39971_",
  # Old next-state gate of u_apb.u_regs.req_late, which is now also held while the alive level is low
  "_39917_",
  # Reset buffer and inverter that fed only answer registers, which have no reset now
  "rebuffer3760", "rebuffer3783",
]
reason = "functional ECO of the APB bridge (closed-loop core reset, answer registers without reset, drained abandoned accesses) with hold cells at the top's outputs, on release 1.0's routed top"

# Size of the ECO, set from the RTL change before the first ECO sign-off run (runs/eco1.rst)
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "eom_channel"
lef = "build/eom_channel/views/eom_channel.lef"
gds = "build/eom_channel/final.gds"
lib = { slow = "build/eom_channel/views/eom_channel_slow.lib", typical = "build/eom_channel/views/eom_channel_typ.lib", fast = "build/eom_channel/views/eom_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/shaula_eom_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shaula_eom_shift.sdc"]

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
reason = "the APB request, held stable from the request toggle until its acknowledge, taken by the core side when the synchronized toggle arrives"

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
