# Ringlet partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the 16,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the partition's share of 3% per rail; the top keeps 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["rx_clk", "tx_clk", "tx_clk_fwd"]
modes = ["func"]
period_ns = 12.86              # 77.76 MHz
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz on every clock port
uncertainty_ns = [0.05, 1.2]
