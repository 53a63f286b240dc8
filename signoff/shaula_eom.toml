# Top-level sign-off

include = "signoff/shaula_eom.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/shaula_eom/synth.v"
def = "build/shaula_eom/final.def"
gds = "build/shaula_eom/final.gds"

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
