# Block top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # ceiling: twice the top's own 13,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the top's share of 3% per rail; each partition keeps 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["r*_rx_clk", "tx_clk", "r*_tx_clk"]
modes = ["func"]
period_ns = 12.86              # 77.76 MHz; r*_tx_clk are the forwarded transmit clocks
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

# RINGLET INTERFACES, at the pins against each ringlet's own clock
[[timing.port]]
name = ["r*_rxd*", "r*_rx_ctl*"]
modes = ["func"]
input_ns = [1.5, 6.4]
against = "pin"

[[timing.port]]
name = ["r*_txd*", "r*_tx_ctl*"]
modes = ["func"]
output_ns = [0.0, 5.8]
against = "pin"

# CLIENT STREAMS
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# REGISTER RING
[[timing.port]]
name = ["rr_in_*", "rr_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SCAN SHIFT, half the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_line_permille"
min = 1000                     # one byte per ringlet clock on every ringlet

[[goal]]
figure = "bench_client_burst_permille"
min = 1000                     # one beat per core cycle within a burst

[[goal]]
figure = "bench_max_classa_latency_cycles"
max = 32                       # class A transit, first byte in to first byte out

# OUTLINE, from the RTL freeze of release 1.1
# Four partitions of 2724.96 x 650 um, three channels of 37.96 um, 30 um side
# margins, a 40 um north margin, the six SRAM rows and two logic bands for
# the top's synthesized cell area (752,368 um²) grown by 30% at 55%:
# 2800.32 x 3795.36 um.
[[goal]]
figure = "die_area_um2"
max = 10628223
