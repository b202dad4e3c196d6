include = "signoff/rpr_mac.limits.toml"
design = "designs/rpr_mac.json"
patience = 3

[vars]
stage = "final"

[files]
synth = "build/rpr_mac/synth.v"
def = "build/rpr_mac/$stage.def"   # an earlier stage with -D stage=cts, for checks before routing
gds = "build/rpr_mac/final.gds"

# SUPPLY FEEDS
# The chip's core ring meets every full-length strap at the core edge: the
# TopMetal2 straps at their west and east ends and the TopMetal1 straps at
# their south and north ends. The points below follow the routed database and
# are written again by 'make feed-points' when the die changes size.
# BEGIN FEED POINTS
# Written by scripts/feed_points.py from build/rpr_mac/final.def: 'make feed-points'.
[power]
sources.VDD = [
  ["TopMetal2", 8.68, 30.24], ["TopMetal2", 2605.40, 30.24], ["TopMetal2", 8.68, 105.84],
  ["TopMetal2", 2605.40, 105.84], ["TopMetal2", 8.68, 181.44], ["TopMetal2", 2605.40, 181.44],
  ["TopMetal2", 8.68, 257.04], ["TopMetal2", 2605.40, 257.04], ["TopMetal2", 8.68, 332.64],
  ["TopMetal2", 2605.40, 332.64], ["TopMetal2", 8.68, 408.24], ["TopMetal2", 2605.40, 408.24],
  ["TopMetal2", 8.68, 483.84], ["TopMetal2", 2605.40, 483.84], ["TopMetal2", 8.68, 559.44],
  ["TopMetal2", 2605.40, 559.44], ["TopMetal2", 8.68, 635.04], ["TopMetal2", 2605.40, 635.04],
  ["TopMetal2", 8.68, 710.64], ["TopMetal2", 2605.40, 710.64], ["TopMetal2", 8.68, 786.24],
  ["TopMetal2", 2605.40, 786.24], ["TopMetal2", 8.68, 861.84], ["TopMetal2", 2605.40, 861.84],
  ["TopMetal2", 8.68, 937.44], ["TopMetal2", 2605.40, 937.44], ["TopMetal2", 8.68, 1013.04],
  ["TopMetal2", 2605.40, 1013.04], ["TopMetal2", 8.68, 1088.64], ["TopMetal2", 2605.40, 1088.64],
  ["TopMetal2", 8.68, 1164.24], ["TopMetal2", 2605.40, 1164.24], ["TopMetal2", 8.68, 1239.84],
  ["TopMetal2", 2605.40, 1239.84], ["TopMetal2", 8.68, 1315.44], ["TopMetal2", 2605.40, 1315.44],
  ["TopMetal2", 8.68, 1391.04], ["TopMetal2", 2605.40, 1391.04], ["TopMetal2", 8.68, 1466.64],
  ["TopMetal2", 2605.40, 1466.64], ["TopMetal2", 8.68, 1542.24], ["TopMetal2", 2605.40, 1542.24],
  ["TopMetal2", 8.68, 1617.84], ["TopMetal2", 2605.40, 1617.84], ["TopMetal2", 8.68, 1693.44],
  ["TopMetal2", 2605.40, 1693.44], ["TopMetal2", 8.68, 1769.04], ["TopMetal2", 2605.40, 1769.04],
  ["TopMetal2", 8.68, 1844.64], ["TopMetal2", 2605.40, 1844.64], ["TopMetal2", 8.68, 1920.24],
  ["TopMetal2", 2605.40, 1920.24], ["TopMetal2", 8.68, 1995.84], ["TopMetal2", 2605.40, 1995.84],
  ["TopMetal2", 8.68, 2071.44], ["TopMetal2", 2605.40, 2071.44], ["TopMetal2", 8.68, 2147.04],
  ["TopMetal2", 2605.40, 2147.04], ["TopMetal2", 8.68, 2222.64], ["TopMetal2", 2605.40, 2222.64],
  ["TopMetal2", 8.68, 2298.24], ["TopMetal2", 2605.40, 2298.24], ["TopMetal2", 8.68, 2373.84],
  ["TopMetal2", 2605.40, 2373.84], ["TopMetal2", 8.68, 2449.44], ["TopMetal2", 2605.40, 2449.44],
  ["TopMetal2", 8.68, 2525.04], ["TopMetal2", 2605.40, 2525.04], ["TopMetal2", 8.68, 2600.64],
  ["TopMetal2", 2605.40, 2600.64], ["TopMetal2", 8.68, 2676.24], ["TopMetal2", 2605.40, 2676.24],
  ["TopMetal2", 8.68, 2751.84], ["TopMetal2", 2605.40, 2751.84], ["TopMetal2", 8.68, 2827.44],
  ["TopMetal2", 2605.40, 2827.44], ["TopMetal2", 8.68, 2903.04], ["TopMetal2", 2605.40, 2903.04],
  ["TopMetal2", 8.68, 2978.64], ["TopMetal2", 2605.40, 2978.64], ["TopMetal2", 8.68, 3054.24],
  ["TopMetal2", 2605.40, 3054.24], ["TopMetal2", 8.68, 3129.84], ["TopMetal2", 2605.40, 3129.84],
  ["TopMetal2", 8.68, 3205.44], ["TopMetal2", 2605.40, 3205.44], ["TopMetal2", 8.68, 3281.04],
  ["TopMetal2", 2605.40, 3281.04], ["TopMetal2", 8.68, 3356.64], ["TopMetal2", 2605.40, 3356.64],
  ["TopMetal2", 8.68, 3432.24], ["TopMetal2", 2605.40, 3432.24], ["TopMetal2", 8.68, 3507.84],
  ["TopMetal2", 2605.40, 3507.84], ["TopMetal2", 8.68, 3583.44], ["TopMetal2", 2605.40, 3583.44],
  ["TopMetal2", 8.68, 3659.04], ["TopMetal2", 2605.40, 3659.04], ["TopMetal2", 8.68, 3734.64],
  ["TopMetal2", 2605.40, 3734.64], ["TopMetal1", 18.48, 15.49], ["TopMetal1", 18.48, 3802.31],
  ["TopMetal1", 2587.18, 15.49], ["TopMetal1", 2587.18, 3802.31],
]
sources.VSS = [
  ["TopMetal2", 8.68, 68.04], ["TopMetal2", 2605.40, 68.04], ["TopMetal2", 8.68, 143.64],
  ["TopMetal2", 2605.40, 143.64], ["TopMetal2", 8.68, 219.24], ["TopMetal2", 2605.40, 219.24],
  ["TopMetal2", 8.68, 294.84], ["TopMetal2", 2605.40, 294.84], ["TopMetal2", 8.68, 370.44],
  ["TopMetal2", 2605.40, 370.44], ["TopMetal2", 8.68, 446.04], ["TopMetal2", 2605.40, 446.04],
  ["TopMetal2", 8.68, 521.64], ["TopMetal2", 2605.40, 521.64], ["TopMetal2", 8.68, 597.24],
  ["TopMetal2", 2605.40, 597.24], ["TopMetal2", 8.68, 672.84], ["TopMetal2", 2605.40, 672.84],
  ["TopMetal2", 8.68, 748.44], ["TopMetal2", 2605.40, 748.44], ["TopMetal2", 8.68, 824.04],
  ["TopMetal2", 2605.40, 824.04], ["TopMetal2", 8.68, 899.64], ["TopMetal2", 2605.40, 899.64],
  ["TopMetal2", 8.68, 975.24], ["TopMetal2", 2605.40, 975.24], ["TopMetal2", 8.68, 1050.84],
  ["TopMetal2", 2605.40, 1050.84], ["TopMetal2", 8.68, 1126.44], ["TopMetal2", 2605.40, 1126.44],
  ["TopMetal2", 8.68, 1202.04], ["TopMetal2", 2605.40, 1202.04], ["TopMetal2", 8.68, 1277.64],
  ["TopMetal2", 2605.40, 1277.64], ["TopMetal2", 8.68, 1353.24], ["TopMetal2", 2605.40, 1353.24],
  ["TopMetal2", 8.68, 1428.84], ["TopMetal2", 2605.40, 1428.84], ["TopMetal2", 8.68, 1504.44],
  ["TopMetal2", 2605.40, 1504.44], ["TopMetal2", 8.68, 1580.04], ["TopMetal2", 2605.40, 1580.04],
  ["TopMetal2", 8.68, 1655.64], ["TopMetal2", 2605.40, 1655.64], ["TopMetal2", 8.68, 1731.24],
  ["TopMetal2", 2605.40, 1731.24], ["TopMetal2", 8.68, 1806.84], ["TopMetal2", 2605.40, 1806.84],
  ["TopMetal2", 8.68, 1882.44], ["TopMetal2", 2605.40, 1882.44], ["TopMetal2", 8.68, 1958.04],
  ["TopMetal2", 2605.40, 1958.04], ["TopMetal2", 8.68, 2033.64], ["TopMetal2", 2605.40, 2033.64],
  ["TopMetal2", 8.68, 2109.24], ["TopMetal2", 2605.40, 2109.24], ["TopMetal2", 8.68, 2184.84],
  ["TopMetal2", 2605.40, 2184.84], ["TopMetal2", 8.68, 2260.44], ["TopMetal2", 2605.40, 2260.44],
  ["TopMetal2", 8.68, 2336.04], ["TopMetal2", 2605.40, 2336.04], ["TopMetal2", 8.68, 2411.64],
  ["TopMetal2", 2605.40, 2411.64], ["TopMetal2", 8.68, 2487.24], ["TopMetal2", 2605.40, 2487.24],
  ["TopMetal2", 8.68, 2562.84], ["TopMetal2", 2605.40, 2562.84], ["TopMetal2", 8.68, 2638.44],
  ["TopMetal2", 2605.40, 2638.44], ["TopMetal2", 8.68, 2714.04], ["TopMetal2", 2605.40, 2714.04],
  ["TopMetal2", 8.68, 2789.64], ["TopMetal2", 2605.40, 2789.64], ["TopMetal2", 8.68, 2865.24],
  ["TopMetal2", 2605.40, 2865.24], ["TopMetal2", 8.68, 2940.84], ["TopMetal2", 2605.40, 2940.84],
  ["TopMetal2", 8.68, 3016.44], ["TopMetal2", 2605.40, 3016.44], ["TopMetal2", 8.68, 3092.04],
  ["TopMetal2", 2605.40, 3092.04], ["TopMetal2", 8.68, 3167.64], ["TopMetal2", 2605.40, 3167.64],
  ["TopMetal2", 8.68, 3243.24], ["TopMetal2", 2605.40, 3243.24], ["TopMetal2", 8.68, 3318.84],
  ["TopMetal2", 2605.40, 3318.84], ["TopMetal2", 8.68, 3394.44], ["TopMetal2", 2605.40, 3394.44],
  ["TopMetal2", 8.68, 3470.04], ["TopMetal2", 2605.40, 3470.04], ["TopMetal2", 8.68, 3545.64],
  ["TopMetal2", 2605.40, 3545.64], ["TopMetal2", 8.68, 3621.24], ["TopMetal2", 2605.40, 3621.24],
  ["TopMetal2", 8.68, 3696.84], ["TopMetal2", 2605.40, 3696.84], ["TopMetal2", 8.68, 3772.44],
  ["TopMetal2", 2605.40, 3772.44], ["TopMetal1", 24.68, 11.71], ["TopMetal1", 24.68, 3798.53],
  ["TopMetal1", 2593.38, 11.71], ["TopMetal1", 2593.38, 3798.53],
]
# END FEED POINTS

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rpr_mac.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpr_mac.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "rpr_ringlet"
lef = "build/rpr_ringlet/views/rpr_ringlet.lef"
gds = "build/rpr_ringlet/final.gds"
lib = { slow = "build/rpr_ringlet/views/rpr_ringlet_slow.lib", typical = "build/rpr_ringlet/views/rpr_ringlet_typical.lib", fast = "build/rpr_ringlet/views/rpr_ringlet_fast.lib" }
report = "build/signoff/rpr_ringlet/report.json"

# SCAN PORTS IN FUNCTIONAL MODE
# The partitions' chains pass straight through the top, so their ports stay
# timed at half the period of each chain's clock.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["por_n"]
modes = ["func"]
reason = "power-on reset from outside, released through each domain's own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["r*_los"]
reason = "loss of signal from the framer, a level taken into the core clock"

[[crossing]]
scheme = "other"
from = ["por_n"]
modes = ["shift"]
reason = "in test mode the synchronizers pass por_n straight through, so scan controls every reset"

[[crossing]]
scheme = "synchroniser"
from = ["*.request_q", "*.request_seen_q", "*.ack_q", "*.loaded_q", "*.tx_ready_q", "*.tx_gate_want_q"]
reason = "toggle handshakes of configuration load and status snapshot, and the clock gate enables"

[[crossing]]
scheme = "synchroniser"
from = ["u_ringlet*.tx_idle"]
reason = "each partition's transmit idle level, taken into core_clk by a two-flop synchronizer in u_clkrst"

[[crossing]]
scheme = "qualified"
from = ["*.hold_q*", "*.held_q*"]
reason = "configuration and status words, held still from the request toggle until its answer"

# PARTITION INPUTS
# The partitions' own synchronizers lie inside their abstracts, so these
# crossings end at the partition pins, where no structure can be checked
# from here. The partition's sign-off lists and checks each of them
# (rx_rst_n, tx_rst_n and ring_rst_n as resets, oos_req as a synchronizer).
[[crossing]]
scheme = "other"
from = ["u_clkrst.g_part[*].rx_req_q", "u_clkrst.g_part[*].tx_req_q"]
to = ["u_ringlet*.rx_rst_n", "u_ringlet*.tx_rst_n"]
reason = "raw reset requests, released inside each partition through its receive and transmit reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_clkrst.u_ring_rst.stage2_q"]
to = ["u_ringlet*.ring_rst_n"]
reason = "the ring reset clears each partition's configuration-load answers through a reset synchronizer in their own clock"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_ring_rst.stage2_q"]
reason = "the ring reset clears the top's configuration-load answers through a reset synchronizer in their own clock"

[[crossing]]
scheme = "other"
from = ["u_clkrst.g_part[*].oos_req_q"]
to = ["u_ringlet*.oos_req"]
reason = "out-of-service request, a level that each partition takes into tx_clk through a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# GOALS
[[goal]]
figure = "bench_a0_committed_permille"
min = 1000                     # reserved A0 bandwidth must not depend on any other class

# Release 1.2: at least 15% below release 1.1's 170.9 mW on the same workload
[[goal]]
figure = "power_mw"
max = 145.3

# SECOND BENCH
# Exact reset release after por_n, loss of signal, a soft reset and an
# out-of-service restart, the status snapshot's round trip and counter reads
# across a snapshot, in runs of their own so that the main bench
# keeps its time.
[[extra_bench]]
top = "rpr_mac_reset_tb"
files = ["tb/models/sg13g2_slgcp_1.v", "tb/rpr_tb_pkg.sv", "tb/rpr_mac_reset_tb.sv"]
plusargs = ["+test=ring_release +seed=1", "+test=ring_release +seed=2", "+test=snapshot +seed=1",
            "+test=snapshot +seed=2", "+test=snapshot +seed=3", "+test=power_on +seed=1",
            "+test=power_on +seed=2", "+test=power_on +seed=3", "+test=counters +seed=1",
            "+test=los +seed=1", "+test=soft_reset +seed=1", "+test=oos_restart +seed=1"]

# PARTNER RATES ACROSS A TRANSMIT RESET
# The own bench's run list is full, so its partner_rate run stands here as a
# bench entry of its own with the same files.
[[extra_bench]]
top = "rpr_mac_tb"
files = ["tb/models/sg13g2_slgcp_1.v", "tb/rpr_tb_pkg.sv", "tb/rpr_mac_tb.sv"]
plusargs = ["+test=partner_rate +seed=1", "+test=partner_rate +seed=2"]
