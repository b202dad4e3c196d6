include = "signoff/rpr_mac.limits.toml"
design = "designs/rpr_mac.json"
patience = 3

[files]
synth = "build/rpr_mac/synth.v"
def = "build/rpr_mac/final.def"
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
  ["TopMetal2", 8.68, 30.24], ["TopMetal2", 2640.44, 30.24], ["TopMetal2", 8.68, 105.84],
  ["TopMetal2", 2640.44, 105.84], ["TopMetal2", 8.68, 181.44], ["TopMetal2", 2640.44, 181.44],
  ["TopMetal2", 8.68, 257.04], ["TopMetal2", 2640.44, 257.04], ["TopMetal2", 8.68, 332.64],
  ["TopMetal2", 2640.44, 332.64], ["TopMetal2", 8.68, 408.24], ["TopMetal2", 2640.44, 408.24],
  ["TopMetal2", 8.68, 483.84], ["TopMetal2", 2640.44, 483.84], ["TopMetal2", 8.68, 559.44],
  ["TopMetal2", 2640.44, 559.44], ["TopMetal2", 8.68, 635.04], ["TopMetal2", 2640.44, 635.04],
  ["TopMetal2", 8.68, 710.64], ["TopMetal2", 2640.44, 710.64], ["TopMetal2", 8.68, 786.24],
  ["TopMetal2", 2640.44, 786.24], ["TopMetal2", 8.68, 861.84], ["TopMetal2", 2640.44, 861.84],
  ["TopMetal2", 8.68, 937.44], ["TopMetal2", 2640.44, 937.44], ["TopMetal2", 8.68, 1013.04],
  ["TopMetal2", 2640.44, 1013.04], ["TopMetal2", 8.68, 1088.64], ["TopMetal2", 2640.44, 1088.64],
  ["TopMetal2", 8.68, 1164.24], ["TopMetal2", 2640.44, 1164.24], ["TopMetal2", 8.68, 1239.84],
  ["TopMetal2", 2640.44, 1239.84], ["TopMetal2", 8.68, 1315.44], ["TopMetal2", 2640.44, 1315.44],
  ["TopMetal2", 8.68, 1391.04], ["TopMetal2", 2640.44, 1391.04], ["TopMetal2", 8.68, 1466.64],
  ["TopMetal2", 2640.44, 1466.64], ["TopMetal2", 8.68, 1542.24], ["TopMetal2", 2640.44, 1542.24],
  ["TopMetal2", 8.68, 1617.84], ["TopMetal2", 2640.44, 1617.84], ["TopMetal2", 8.68, 1693.44],
  ["TopMetal2", 2640.44, 1693.44], ["TopMetal2", 8.68, 1769.04], ["TopMetal2", 2640.44, 1769.04],
  ["TopMetal2", 8.68, 1844.64], ["TopMetal2", 2640.44, 1844.64], ["TopMetal2", 8.68, 1920.24],
  ["TopMetal2", 2640.44, 1920.24], ["TopMetal2", 8.68, 1995.84], ["TopMetal2", 2640.44, 1995.84],
  ["TopMetal2", 8.68, 2071.44], ["TopMetal2", 2640.44, 2071.44], ["TopMetal2", 8.68, 2147.04],
  ["TopMetal2", 2640.44, 2147.04], ["TopMetal2", 8.68, 2222.64], ["TopMetal2", 2640.44, 2222.64],
  ["TopMetal2", 8.68, 2298.24], ["TopMetal2", 2640.44, 2298.24], ["TopMetal2", 8.68, 2373.84],
  ["TopMetal2", 2640.44, 2373.84], ["TopMetal2", 8.68, 2449.44], ["TopMetal2", 2640.44, 2449.44],
  ["TopMetal2", 8.68, 2525.04], ["TopMetal2", 2640.44, 2525.04], ["TopMetal2", 8.68, 2600.64],
  ["TopMetal2", 2640.44, 2600.64], ["TopMetal2", 8.68, 2676.24], ["TopMetal2", 2640.44, 2676.24],
  ["TopMetal2", 8.68, 2751.84], ["TopMetal2", 2640.44, 2751.84], ["TopMetal2", 8.68, 2827.44],
  ["TopMetal2", 2640.44, 2827.44], ["TopMetal2", 8.68, 2903.04], ["TopMetal2", 2640.44, 2903.04],
  ["TopMetal2", 8.68, 2978.64], ["TopMetal2", 2640.44, 2978.64], ["TopMetal2", 8.68, 3054.24],
  ["TopMetal2", 2640.44, 3054.24], ["TopMetal2", 8.68, 3129.84], ["TopMetal2", 2640.44, 3129.84],
  ["TopMetal2", 8.68, 3205.44], ["TopMetal2", 2640.44, 3205.44], ["TopMetal2", 8.68, 3281.04],
  ["TopMetal2", 2640.44, 3281.04], ["TopMetal2", 8.68, 3356.64], ["TopMetal2", 2640.44, 3356.64],
  ["TopMetal2", 8.68, 3432.24], ["TopMetal2", 2640.44, 3432.24], ["TopMetal2", 8.68, 3507.84],
  ["TopMetal2", 2640.44, 3507.84], ["TopMetal2", 8.68, 3583.44], ["TopMetal2", 2640.44, 3583.44],
  ["TopMetal2", 8.68, 3659.04], ["TopMetal2", 2640.44, 3659.04], ["TopMetal2", 8.68, 3734.64],
  ["TopMetal2", 2640.44, 3734.64], ["TopMetal2", 8.68, 3810.24], ["TopMetal2", 2640.44, 3810.24],
  ["TopMetal1", 18.48, 15.49], ["TopMetal1", 18.48, 3824.99], ["TopMetal1", 95.06, 15.49],
  ["TopMetal1", 95.06, 3824.99], ["TopMetal1", 171.64, 15.49], ["TopMetal1", 171.64, 3824.99],
  ["TopMetal1", 248.22, 15.49], ["TopMetal1", 248.22, 3824.99], ["TopMetal1", 324.80, 15.49],
  ["TopMetal1", 324.80, 3824.99], ["TopMetal1", 401.38, 15.49], ["TopMetal1", 401.38, 3824.99],
  ["TopMetal1", 477.96, 15.49], ["TopMetal1", 477.96, 3824.99], ["TopMetal1", 554.54, 15.49],
  ["TopMetal1", 554.54, 3824.99], ["TopMetal1", 631.12, 15.49], ["TopMetal1", 631.12, 3824.99],
  ["TopMetal1", 707.70, 15.49], ["TopMetal1", 707.70, 3824.99], ["TopMetal1", 784.28, 15.49],
  ["TopMetal1", 784.28, 3824.99], ["TopMetal1", 860.86, 15.49], ["TopMetal1", 860.86, 3824.99],
  ["TopMetal1", 937.44, 15.49], ["TopMetal1", 937.44, 3824.99], ["TopMetal1", 1014.02, 15.49],
  ["TopMetal1", 1014.02, 3824.99], ["TopMetal1", 1090.60, 15.49], ["TopMetal1", 1090.60, 3824.99],
  ["TopMetal1", 1167.18, 15.49], ["TopMetal1", 1167.18, 3824.99], ["TopMetal1", 2086.14, 15.49],
  ["TopMetal1", 2086.14, 3824.99], ["TopMetal1", 2162.72, 15.49], ["TopMetal1", 2162.72, 3824.99],
  ["TopMetal1", 2239.30, 15.49], ["TopMetal1", 2239.30, 3824.99], ["TopMetal1", 2315.88, 15.49],
  ["TopMetal1", 2315.88, 3824.99], ["TopMetal1", 2392.46, 15.49], ["TopMetal1", 2392.46, 3824.99],
  ["TopMetal1", 2469.04, 15.49], ["TopMetal1", 2469.04, 3824.99], ["TopMetal1", 2545.62, 15.49],
  ["TopMetal1", 2545.62, 3824.99], ["TopMetal1", 2622.20, 15.49], ["TopMetal1", 2622.20, 3824.99],
]
sources.VSS = [
  ["TopMetal2", 8.68, 68.04], ["TopMetal2", 2640.44, 68.04], ["TopMetal2", 8.68, 143.64],
  ["TopMetal2", 2640.44, 143.64], ["TopMetal2", 8.68, 219.24], ["TopMetal2", 2640.44, 219.24],
  ["TopMetal2", 8.68, 294.84], ["TopMetal2", 2640.44, 294.84], ["TopMetal2", 8.68, 370.44],
  ["TopMetal2", 2640.44, 370.44], ["TopMetal2", 8.68, 446.04], ["TopMetal2", 2640.44, 446.04],
  ["TopMetal2", 8.68, 521.64], ["TopMetal2", 2640.44, 521.64], ["TopMetal2", 8.68, 597.24],
  ["TopMetal2", 2640.44, 597.24], ["TopMetal2", 8.68, 672.84], ["TopMetal2", 2640.44, 672.84],
  ["TopMetal2", 8.68, 748.44], ["TopMetal2", 2640.44, 748.44], ["TopMetal2", 8.68, 824.04],
  ["TopMetal2", 2640.44, 824.04], ["TopMetal2", 8.68, 899.64], ["TopMetal2", 2640.44, 899.64],
  ["TopMetal2", 8.68, 975.24], ["TopMetal2", 2640.44, 975.24], ["TopMetal2", 8.68, 1050.84],
  ["TopMetal2", 2640.44, 1050.84], ["TopMetal2", 8.68, 1126.44], ["TopMetal2", 2640.44, 1126.44],
  ["TopMetal2", 8.68, 1202.04], ["TopMetal2", 2640.44, 1202.04], ["TopMetal2", 8.68, 1277.64],
  ["TopMetal2", 2640.44, 1277.64], ["TopMetal2", 8.68, 1353.24], ["TopMetal2", 2640.44, 1353.24],
  ["TopMetal2", 8.68, 1428.84], ["TopMetal2", 2640.44, 1428.84], ["TopMetal2", 8.68, 1504.44],
  ["TopMetal2", 2640.44, 1504.44], ["TopMetal2", 8.68, 1580.04], ["TopMetal2", 2640.44, 1580.04],
  ["TopMetal2", 8.68, 1655.64], ["TopMetal2", 2640.44, 1655.64], ["TopMetal2", 8.68, 1731.24],
  ["TopMetal2", 2640.44, 1731.24], ["TopMetal2", 8.68, 1806.84], ["TopMetal2", 2640.44, 1806.84],
  ["TopMetal2", 8.68, 1882.44], ["TopMetal2", 2640.44, 1882.44], ["TopMetal2", 8.68, 1958.04],
  ["TopMetal2", 2640.44, 1958.04], ["TopMetal2", 8.68, 2033.64], ["TopMetal2", 2640.44, 2033.64],
  ["TopMetal2", 8.68, 2109.24], ["TopMetal2", 2640.44, 2109.24], ["TopMetal2", 8.68, 2184.84],
  ["TopMetal2", 2640.44, 2184.84], ["TopMetal2", 8.68, 2260.44], ["TopMetal2", 2640.44, 2260.44],
  ["TopMetal2", 8.68, 2336.04], ["TopMetal2", 2640.44, 2336.04], ["TopMetal2", 8.68, 2411.64],
  ["TopMetal2", 2640.44, 2411.64], ["TopMetal2", 8.68, 2487.24], ["TopMetal2", 2640.44, 2487.24],
  ["TopMetal2", 8.68, 2562.84], ["TopMetal2", 2640.44, 2562.84], ["TopMetal2", 8.68, 2638.44],
  ["TopMetal2", 2640.44, 2638.44], ["TopMetal2", 8.68, 2714.04], ["TopMetal2", 2640.44, 2714.04],
  ["TopMetal2", 8.68, 2789.64], ["TopMetal2", 2640.44, 2789.64], ["TopMetal2", 8.68, 2865.24],
  ["TopMetal2", 2640.44, 2865.24], ["TopMetal2", 8.68, 2940.84], ["TopMetal2", 2640.44, 2940.84],
  ["TopMetal2", 8.68, 3016.44], ["TopMetal2", 2640.44, 3016.44], ["TopMetal2", 8.68, 3092.04],
  ["TopMetal2", 2640.44, 3092.04], ["TopMetal2", 8.68, 3167.64], ["TopMetal2", 2640.44, 3167.64],
  ["TopMetal2", 8.68, 3243.24], ["TopMetal2", 2640.44, 3243.24], ["TopMetal2", 8.68, 3318.84],
  ["TopMetal2", 2640.44, 3318.84], ["TopMetal2", 8.68, 3394.44], ["TopMetal2", 2640.44, 3394.44],
  ["TopMetal2", 8.68, 3470.04], ["TopMetal2", 2640.44, 3470.04], ["TopMetal2", 8.68, 3545.64],
  ["TopMetal2", 2640.44, 3545.64], ["TopMetal2", 8.68, 3621.24], ["TopMetal2", 2640.44, 3621.24],
  ["TopMetal2", 8.68, 3696.84], ["TopMetal2", 2640.44, 3696.84], ["TopMetal2", 8.68, 3772.44],
  ["TopMetal2", 2640.44, 3772.44], ["TopMetal1", 24.68, 11.71], ["TopMetal1", 24.68, 3821.21],
  ["TopMetal1", 101.26, 11.71], ["TopMetal1", 101.26, 3821.21], ["TopMetal1", 177.84, 11.71],
  ["TopMetal1", 177.84, 3821.21], ["TopMetal1", 254.42, 11.71], ["TopMetal1", 254.42, 3821.21],
  ["TopMetal1", 331.00, 11.71], ["TopMetal1", 331.00, 3821.21], ["TopMetal1", 407.58, 11.71],
  ["TopMetal1", 407.58, 3821.21], ["TopMetal1", 484.16, 11.71], ["TopMetal1", 484.16, 3821.21],
  ["TopMetal1", 560.74, 11.71], ["TopMetal1", 560.74, 3821.21], ["TopMetal1", 637.32, 11.71],
  ["TopMetal1", 637.32, 3821.21], ["TopMetal1", 713.90, 11.71], ["TopMetal1", 713.90, 3821.21],
  ["TopMetal1", 1632.86, 11.71], ["TopMetal1", 1632.86, 3821.21], ["TopMetal1", 1709.44, 11.71],
  ["TopMetal1", 1709.44, 3821.21], ["TopMetal1", 1786.02, 11.71], ["TopMetal1", 1786.02, 3821.21],
  ["TopMetal1", 1862.60, 11.71], ["TopMetal1", 1862.60, 3821.21], ["TopMetal1", 1939.18, 11.71],
  ["TopMetal1", 1939.18, 3821.21], ["TopMetal1", 2015.76, 11.71], ["TopMetal1", 2015.76, 3821.21],
  ["TopMetal1", 2092.34, 11.71], ["TopMetal1", 2092.34, 3821.21], ["TopMetal1", 2168.92, 11.71],
  ["TopMetal1", 2168.92, 3821.21], ["TopMetal1", 2245.50, 11.71], ["TopMetal1", 2245.50, 3821.21],
  ["TopMetal1", 2322.08, 11.71], ["TopMetal1", 2322.08, 3821.21], ["TopMetal1", 2398.66, 11.71],
  ["TopMetal1", 2398.66, 3821.21], ["TopMetal1", 2475.24, 11.71], ["TopMetal1", 2475.24, 3821.21],
  ["TopMetal1", 2551.82, 11.71], ["TopMetal1", 2551.82, 3821.21], ["TopMetal1", 2628.40, 11.71],
  ["TopMetal1", 2628.40, 3821.21],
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
