# Channel partition limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 27,000 cells
cells = 54000

[limits]
# Half of the 3% static drop per rail, the top taking the other half
ir_drop_pct = 1.5

[timing]
max_delay_ns = 6.4

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_samples_per_cycle"
min = 128

# Outline fixed at RTL freeze: 62% partition utilization
[[goal]]
figure = "die_area_um2"
max = 1481400
