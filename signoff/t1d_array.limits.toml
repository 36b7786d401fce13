kind = "block"
kit = "ihp-sg13g2"
cells = 24000                 # twice the planned 12,000 of top logic

[limits]
ir_drop_pct = 0.6             # top share of 1.6% at peak (2% at 1.25 times peak)

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.407          # crossings and asynchronous inputs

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

[[timing.clock]]
name = "clk_ahb"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "cs_*"
modes = ["func", "bist"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_*"
modes = ["func", "bist"]
input_ns = [0.1, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.1, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# worst block against D/1.5 + 64 cycles per pass, from FIGURE block_budget_pct
[[goal]]
figure = "bench_max_block_budget_pct"
max = 100.0

# codestream rate of the sustained run, from FIGURE stream_mbit_s
[[goal]]
figure = "bench_stream_mbit_s"
min = 250.0

# outline at RTL freeze: 3,459 x 2,306 um (1.50:1), sized from synthesis for
# 53% starting utilization of cells and SRAMs over the core
[[goal]]
figure = "die_area_um2"
max = 8.0e6
