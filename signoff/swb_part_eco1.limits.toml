kind = "block"
kit = "ihp-sg13g2"

# twice the partition's size of about 54,000 cells with 8 lanes (runs part-e1,
# part-e2), which replaces the first estimate of 17,000
cells = 108000

# half of the 2% budget at 1.25 times peak power, restated at peak power
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline at 52% utilization on the routed database, fixed at RTL freeze
# (1,670 x 1,682.1 um)
[[goal]]
figure = "die_area_um2"
min = 2800000
max = 2818000
