# Tuxford-ACQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                       # ceiling: twice the specification's estimate of 17,000

[limits]
ir_drop_pct = 1.2                   # the top's share of the 2% static drop per rail

[power]
corner = "SS"                       # targets are at SS, 0.63 V, 100 C
macro_mw.fakeram7_64x256 = 6.0      # the specification's SRAM power

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# North: sample streams, one group per partition
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.45, 0.45]

# South: result port, and the clk_div2 phase beside it
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.8, 0.8]
output_ns = [0.8, 0.8]

# East: APB3
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [4.0, 4.0]
output_ns = [5.0, 5.0]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

[[goal]]
figure = "bench_max_detect_latency_cycles"
max = 20

[[goal]]
figure = "bench_max_fine_search_cycles"
max = 1099
