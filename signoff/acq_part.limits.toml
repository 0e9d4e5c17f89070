# Tuxford-ACQ subcarrier partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                       # ceiling: twice the specification's estimate of 25,000

[limits]
ir_drop_pct = 0.8                   # the partition's share of the 2% static drop per rail

[power]
corner = "SS"                       # targets are at SS, 0.63 V, 100 C

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
