# Top-level limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 27,000 cells of the top's own logic
cells = 54000

[limits]
# Half of the 3% static drop per rail, each channel taking the other half
ir_drop_pct = 1.5

[timing]
# One pclk period, the longest destination period of any crossing
max_delay_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.2]

# Front end, timed at the pins since rxclk arrives with the data
[[timing.port]]
name = ["rx*_samples*", "rx*_dwell*"]
modes = ["func"]
input_ns = [1.2, 3.2]
against = "pin"

[[timing.port]]
name = "rx*_threshold*"
modes = ["func"]
output_ns = [2.9, 2.9]
against = "pin"

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [8.0, 8.0]
output_ns = [8.0, 8.0]

# Result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [2.6, 2.6]
output_ns = [2.6, 2.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_samples_per_cycle"
min = 128

[[goal]]
figure = "bench_fit_words_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: channels at 62% partition utilization, 4:1
[[goal]]
figure = "die_area_um2"
max = 7318000
