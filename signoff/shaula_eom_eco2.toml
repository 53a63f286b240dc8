# Release 1.2 sign-off: spare cells at the top

include = "signoff/shaula_eom.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/shaula_eom_eco1/synth.v"
def = "build/shaula_eom_eco2/final.def"
gds = "build/shaula_eom_eco2/final.gds"

# Release 1.1's routed top is the start, with release 1.2's channel in its four places. Spare groups
# go into free sites in place of fill, with their own tie cells, and no start cell moves. The spare
# flops are new sinks of no clock: their clock pins are tied low, but the clock-tree item counts every
# added flop.
[frozen]
start = "build/shaula_eom_eco1/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_flop_*"]
reason = "unused spare flops of the spare groups, clock pins tied low, in no scan chain"

# Size of the change, set from the spare plan and the trial placement before the first sign-off run
# (runs/eco2.rst)
[[goal]]
figure = "cells_added"
max = 785

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "eom_channel"
lef = "build/eom_channel_eco2/views/eom_channel.lef"
gds = "build/eom_channel_eco2/final.gds"
lib = { slow = "build/eom_channel_eco2/views/eom_channel_slow.lib", typical = "build/eom_channel_eco2/views/eom_channel_typ.lib", fast = "build/eom_channel_eco2/views/eom_channel_fast.lib" }
report = "build/signoff/eom_channel_eco2/report.json"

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
