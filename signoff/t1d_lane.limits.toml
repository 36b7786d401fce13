kind = "block"
kit = "ihp-sg13g2"
cells = 32000                 # twice the planned 16,000

[limits]
ir_drop_pct = 1.0             # lane share of 1.6% at peak (2% at 1.25 times peak)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# outline at RTL freeze: 3,065 x 548 um, sized from synthesis for 53% starting
# utilization of cells and SRAMs over the core
[[goal]]
figure = "die_area_um2"
max = 1.685e6
