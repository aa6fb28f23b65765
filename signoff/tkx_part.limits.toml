# Delaine-TKX partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: 3,360.00 x 514.08 um, its height set by 52% utilization
[[goal]]
figure = "die_area_um2"
min = 1726000
max = 1728500
