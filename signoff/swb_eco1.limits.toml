kind = "block"
kit = "ihp-sg13g2"

# twice the planned 14,000 cells of the top's own logic
cells = 28000

# half of the 2% budget at 1.25 times peak power, restated at peak power
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# half of the 50 ns ring period
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# worst frame of the workload run, from the shot's last recorded strobe to its last IQ pixel
[[goal]]
figure = "bench_frame_cycles"
max = 1600
