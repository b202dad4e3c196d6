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

# OUTLINE, from the RTL freeze of release 1.1
# The frozen design's placed standard-cell area, spare cells included
# (710,089 um²), at 52% of the core less its three SRAMs (379,925 um²), with
# the 650 um height kept and the width rounded up to the track pitch:
# 2724.96 x 650 um.
[[goal]]
figure = "die_area_um2"
max = 1771224
