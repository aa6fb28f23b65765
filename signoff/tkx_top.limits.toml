# Delaine-TKX top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_insert_interval_cycles"
max = 6

[[goal]]
figure = "bench_survivor_latency_cycles"
max = 14

[[goal]]
figure = "bench_west_stall_cycles"
max = 0

# Outline fixed at RTL freeze: 3,713.76 x 2,475.90 um, 3 wide to 2 tall
[[goal]]
figure = "die_area_um2"
min = 9190000
max = 9200000
