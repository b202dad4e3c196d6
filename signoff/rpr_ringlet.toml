include = "signoff/rpr_ringlet.limits.toml"
design = "designs/rpr_ringlet.json"

[vars]
stage = "final"

[files]
synth = "build/rpr_ringlet/synth.v"
def = "build/rpr_ringlet/$stage.def"   # an earlier stage with -D stage=cts, for checks before routing
gds = "build/rpr_ringlet/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rpr_ringlet.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpr_ringlet.shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# PORT BUDGETS
# Taken from the top's budgets at its pins, less the skew of its port buffers
# and wires (receive, transmit), or split with the top's registers on the
# same clock (core, ring). The derivation stands in the functional constraints.
[[timing.port]]
name = ["rxd*", "rx_ctl*"]
modes = ["func"]
input_ns = [1.3, 6.6]
against = "pin"

[[timing.port]]
name = ["txd*", "tx_ctl*"]
modes = ["func"]
output_ns = [-0.2, 6.0]
against = "pin"

[[timing.port]]
name = ["add_valid", "add_sof", "add_region*", "add_data*", "peer_*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["add_credit*", "rcv_*", "fair_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["tx_idle"]
modes = ["func"]
output_ns = [0.0, 6.43]

[[timing.port]]
name = ["rr_in_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 22.8]

[[timing.port]]
name = ["rr_out_*"]
modes = ["func"]
output_ns = [0.0, 22.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw reset requests from the top, released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_tx_reset.stage2_q"]
to = ["u_tx.u_tx_reset_core.stage1_q", "u_tx.u_tx_reset_core.stage2_q"]
modes = ["func"]
reason = "the synchronized transmit reset stops the add staging's credit pulses in the core clock at once, and is released there through a reset synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["*.u_answer_rst.stage1_q", "*.u_answer_rst.stage2_q"]
modes = ["func"]
reason = "the ring's reset also clears each configuration load's answer, through a reset synchronizer in the domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["oos_req"]
reason = "out-of-service request, a level from the top's clock and reset controller"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray_q*", "*.rd_gray_q*"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["*.state_q*"]
reason = "crossing reset handshake, a state that changes one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*.request_q", "*.request_seen_q", "*.ack_q", "*.loaded_q"]
reason = "toggle handshakes of configuration load and status snapshot"

[[crossing]]
scheme = "qualified"
from = ["*.storage_q*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["*.hold_q*", "*.held_q*"]
reason = "configuration and status words, held still from the request toggle until its answer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MORE BENCHES
# The design's own bench is the boundary bench (designs/rpr_ringlet.json),
# which drives every input to the limits of the partition's own interface
# and checks every output in every cycle. The fairness bench compares every
# advertised rate, allowed rate and add decision with a reference model.
[[extra_bench]]
top = "rpr_ringlet_fair_tb"
files = ["tb/models/sg13g2_slgcp_1.v", "tb/ringlet/rlt_fair_ref_pkg.sv", "tb/ringlet/rpr_ringlet_fair_tb.sv"]
plusargs = ["+test=ramp +seed=1", "+test=ramp +seed=2", "+test=rates +seed=3", "+test=rates +seed=4",
            "+test=limit +seed=5", "+test=limit +seed=6", "+test=limit +seed=8", "+test=queue +seed=7",
            "+test=limit_edge +seed=5", "+test=reenable +seed=1", "+test=disable_local +seed=1"]

# The top's bench, with the four partitions inside rpr_mac.
[[extra_bench]]
top = "rpr_mac_tb"
files = ["rtl/mac/mac_add_buf.sv", "rtl/mac/mac_axis_in.sv", "rtl/mac/mac_axis_out.sv", "rtl/mac/mac_clkrst.sv",
         "rtl/mac/mac_fair_xchg.sv", "rtl/mac/mac_rcv_buf.sv", "rtl/mac/mac_regs.sv", "rtl/mac/mac_ring_master.sv",
         "rtl/mac/rpr_mac.sv", "tb/models/sg13g2_slgcp_1.v", "tb/rpr_tb_pkg.sv", "tb/rpr_mac_tb.sv"]
plusargs = ["+test=workload +seed=1", "+test=latency +seed=2", "+test=clock_stop +seed=3", "+test=resets +seed=4",
            "+test=fairness +seed=5", "+test=registers +seed=6", "+test=errors +seed=7", "+test=lengths +seed=8",
            "+test=oos +seed=4", "+test=copy_burst +seed=10", "+test=resets +seed=10 +short_por_n", "+test=oos +seed=18"]

# GOALS
# Reserved A0 bandwidth must not depend on what another class is waiting for.
[[goal]]
figure = "bench_a0_committed_permille"
min = 1000

# Release 1.2: at least 15% below release 1.1's 31.53 mW on the same workload
[[goal]]
figure = "power_mw"
max = 26.8

# IR DROP FEEDS
# The top feeds the TopMetal1 straps through vias from its TopMetal2 straps,
# every 75.6 um, and each point below is such a via. For each net they are
# those of the copy whose feeds stop furthest from its south or north edge.
# BEGIN FEED POINTS
# Written by scripts/feed_points.py from build/rpr_mac/final.def: 'make feed-points'.
[power]
# VDD: u_ringlet2, whose feeds stop 80.24 um from an edge
sources.VDD = [
  ["TopMetal1", 77.28, 40.56], ["TopMetal1", 77.28, 116.16], ["TopMetal1", 77.28, 191.76], ["TopMetal1", 77.28, 267.36], ["TopMetal1", 77.28, 342.96],
  ["TopMetal1", 77.28, 418.56], ["TopMetal1", 77.28, 494.16], ["TopMetal1", 77.28, 569.76], ["TopMetal1", 152.88, 40.56], ["TopMetal1", 152.88, 116.16],
  ["TopMetal1", 152.88, 191.76], ["TopMetal1", 152.88, 267.36], ["TopMetal1", 152.88, 342.96], ["TopMetal1", 152.88, 418.56], ["TopMetal1", 152.88, 494.16],
  ["TopMetal1", 152.88, 569.76], ["TopMetal1", 228.48, 40.56], ["TopMetal1", 228.48, 116.16], ["TopMetal1", 228.48, 191.76], ["TopMetal1", 228.48, 267.36],
  ["TopMetal1", 228.48, 342.96], ["TopMetal1", 228.48, 418.56], ["TopMetal1", 228.48, 494.16], ["TopMetal1", 228.48, 569.76], ["TopMetal1", 304.08, 40.56],
  ["TopMetal1", 304.08, 116.16], ["TopMetal1", 304.08, 191.76], ["TopMetal1", 304.08, 267.36], ["TopMetal1", 304.08, 342.96], ["TopMetal1", 304.08, 418.56],
  ["TopMetal1", 304.08, 494.16], ["TopMetal1", 304.08, 569.76], ["TopMetal1", 379.68, 40.56], ["TopMetal1", 379.68, 116.16], ["TopMetal1", 379.68, 191.76],
  ["TopMetal1", 379.68, 267.36], ["TopMetal1", 379.68, 342.96], ["TopMetal1", 379.68, 418.56], ["TopMetal1", 379.68, 494.16], ["TopMetal1", 379.68, 569.76],
  ["TopMetal1", 455.28, 40.56], ["TopMetal1", 455.28, 116.16], ["TopMetal1", 455.28, 191.76], ["TopMetal1", 455.28, 267.36], ["TopMetal1", 455.28, 342.96],
  ["TopMetal1", 455.28, 418.56], ["TopMetal1", 455.28, 494.16], ["TopMetal1", 455.28, 569.76], ["TopMetal1", 530.88, 40.56], ["TopMetal1", 530.88, 116.16],
  ["TopMetal1", 530.88, 191.76], ["TopMetal1", 530.88, 267.36], ["TopMetal1", 530.88, 342.96], ["TopMetal1", 530.88, 418.56], ["TopMetal1", 530.88, 494.16],
  ["TopMetal1", 530.88, 569.76], ["TopMetal1", 606.48, 40.56], ["TopMetal1", 606.48, 116.16], ["TopMetal1", 606.48, 191.76], ["TopMetal1", 606.48, 267.36],
  ["TopMetal1", 606.48, 342.96], ["TopMetal1", 606.48, 418.56], ["TopMetal1", 606.48, 494.16], ["TopMetal1", 606.48, 569.76], ["TopMetal1", 682.08, 40.56],
  ["TopMetal1", 682.08, 116.16], ["TopMetal1", 682.08, 191.76], ["TopMetal1", 682.08, 267.36], ["TopMetal1", 682.08, 342.96], ["TopMetal1", 682.08, 418.56],
  ["TopMetal1", 682.08, 494.16], ["TopMetal1", 682.08, 569.76], ["TopMetal1", 757.68, 40.56], ["TopMetal1", 757.68, 116.16], ["TopMetal1", 757.68, 191.76],
  ["TopMetal1", 757.68, 267.36], ["TopMetal1", 757.68, 342.96], ["TopMetal1", 757.68, 418.56], ["TopMetal1", 757.68, 494.16], ["TopMetal1", 757.68, 569.76],
  ["TopMetal1", 833.28, 40.56], ["TopMetal1", 833.28, 116.16], ["TopMetal1", 833.28, 191.76], ["TopMetal1", 833.28, 267.36], ["TopMetal1", 833.28, 342.96],
  ["TopMetal1", 833.28, 418.56], ["TopMetal1", 833.28, 494.16], ["TopMetal1", 833.28, 569.76], ["TopMetal1", 908.88, 40.56], ["TopMetal1", 908.88, 116.16],
  ["TopMetal1", 908.88, 191.76], ["TopMetal1", 908.88, 267.36], ["TopMetal1", 908.88, 342.96], ["TopMetal1", 908.88, 418.56], ["TopMetal1", 908.88, 494.16],
  ["TopMetal1", 908.88, 569.76], ["TopMetal1", 984.48, 40.56], ["TopMetal1", 984.48, 116.16], ["TopMetal1", 984.48, 191.76], ["TopMetal1", 984.48, 267.36],
  ["TopMetal1", 984.48, 342.96], ["TopMetal1", 984.48, 418.56], ["TopMetal1", 984.48, 494.16], ["TopMetal1", 984.48, 569.76], ["TopMetal1", 1060.08, 40.56],
  ["TopMetal1", 1060.08, 116.16], ["TopMetal1", 1060.08, 191.76], ["TopMetal1", 1060.08, 267.36], ["TopMetal1", 1060.08, 342.96], ["TopMetal1", 1060.08, 418.56],
  ["TopMetal1", 1060.08, 494.16], ["TopMetal1", 1060.08, 569.76], ["TopMetal1", 1135.68, 40.56], ["TopMetal1", 1135.68, 116.16], ["TopMetal1", 1135.68, 191.76],
  ["TopMetal1", 1135.68, 267.36], ["TopMetal1", 1135.68, 342.96], ["TopMetal1", 1135.68, 418.56], ["TopMetal1", 1135.68, 494.16], ["TopMetal1", 1135.68, 569.76],
  ["TopMetal1", 1211.28, 40.56], ["TopMetal1", 1211.28, 116.16], ["TopMetal1", 1211.28, 191.76], ["TopMetal1", 1211.28, 267.36], ["TopMetal1", 1211.28, 342.96],
  ["TopMetal1", 1211.28, 418.56], ["TopMetal1", 1211.28, 494.16], ["TopMetal1", 1211.28, 569.76], ["TopMetal1", 1286.88, 40.56], ["TopMetal1", 1286.88, 116.16],
  ["TopMetal1", 1286.88, 191.76], ["TopMetal1", 1286.88, 267.36], ["TopMetal1", 1286.88, 342.96], ["TopMetal1", 1286.88, 418.56], ["TopMetal1", 1286.88, 494.16],
  ["TopMetal1", 1286.88, 569.76], ["TopMetal1", 1362.48, 40.56], ["TopMetal1", 1362.48, 116.16], ["TopMetal1", 1362.48, 191.76], ["TopMetal1", 1362.48, 267.36],
  ["TopMetal1", 1362.48, 342.96], ["TopMetal1", 1362.48, 418.56], ["TopMetal1", 1362.48, 494.16], ["TopMetal1", 1362.48, 569.76], ["TopMetal1", 1438.08, 40.56],
  ["TopMetal1", 1438.08, 116.16], ["TopMetal1", 1438.08, 191.76], ["TopMetal1", 1438.08, 267.36], ["TopMetal1", 1438.08, 342.96], ["TopMetal1", 1438.08, 418.56],
  ["TopMetal1", 1438.08, 494.16], ["TopMetal1", 1438.08, 569.76], ["TopMetal1", 1513.68, 40.56], ["TopMetal1", 1513.68, 116.16], ["TopMetal1", 1513.68, 191.76],
  ["TopMetal1", 1513.68, 267.36], ["TopMetal1", 1513.68, 342.96], ["TopMetal1", 1513.68, 418.56], ["TopMetal1", 1513.68, 494.16], ["TopMetal1", 1513.68, 569.76],
  ["TopMetal1", 1589.28, 40.56], ["TopMetal1", 1589.28, 116.16], ["TopMetal1", 1589.28, 191.76], ["TopMetal1", 1589.28, 267.36], ["TopMetal1", 1589.28, 342.96],
  ["TopMetal1", 1589.28, 418.56], ["TopMetal1", 1589.28, 494.16], ["TopMetal1", 1589.28, 569.76], ["TopMetal1", 1664.88, 40.56], ["TopMetal1", 1664.88, 116.16],
  ["TopMetal1", 1664.88, 191.76], ["TopMetal1", 1664.88, 267.36], ["TopMetal1", 1664.88, 342.96], ["TopMetal1", 1664.88, 418.56], ["TopMetal1", 1664.88, 494.16],
  ["TopMetal1", 1664.88, 569.76], ["TopMetal1", 1740.48, 40.56], ["TopMetal1", 1740.48, 116.16], ["TopMetal1", 1740.48, 191.76], ["TopMetal1", 1740.48, 267.36],
  ["TopMetal1", 1740.48, 342.96], ["TopMetal1", 1740.48, 418.56], ["TopMetal1", 1740.48, 494.16], ["TopMetal1", 1740.48, 569.76], ["TopMetal1", 1816.08, 40.56],
  ["TopMetal1", 1816.08, 116.16], ["TopMetal1", 1816.08, 191.76], ["TopMetal1", 1816.08, 267.36], ["TopMetal1", 1816.08, 342.96], ["TopMetal1", 1816.08, 418.56],
  ["TopMetal1", 1816.08, 494.16], ["TopMetal1", 1816.08, 569.76], ["TopMetal1", 1891.68, 40.56], ["TopMetal1", 1891.68, 116.16], ["TopMetal1", 1891.68, 191.76],
  ["TopMetal1", 1891.68, 267.36], ["TopMetal1", 1891.68, 342.96], ["TopMetal1", 1891.68, 418.56], ["TopMetal1", 1891.68, 494.16], ["TopMetal1", 1891.68, 569.76],
  ["TopMetal1", 1967.28, 40.56], ["TopMetal1", 1967.28, 116.16], ["TopMetal1", 1967.28, 191.76], ["TopMetal1", 1967.28, 267.36], ["TopMetal1", 1967.28, 342.96],
  ["TopMetal1", 1967.28, 418.56], ["TopMetal1", 1967.28, 494.16], ["TopMetal1", 1967.28, 569.76], ["TopMetal1", 2042.88, 40.56], ["TopMetal1", 2042.88, 116.16],
  ["TopMetal1", 2042.88, 191.76], ["TopMetal1", 2042.88, 267.36], ["TopMetal1", 2042.88, 342.96], ["TopMetal1", 2042.88, 418.56], ["TopMetal1", 2042.88, 494.16],
  ["TopMetal1", 2042.88, 569.76], ["TopMetal1", 2118.48, 40.56], ["TopMetal1", 2118.48, 116.16], ["TopMetal1", 2118.48, 191.76], ["TopMetal1", 2118.48, 267.36],
  ["TopMetal1", 2118.48, 342.96], ["TopMetal1", 2118.48, 418.56], ["TopMetal1", 2118.48, 494.16], ["TopMetal1", 2118.48, 569.76], ["TopMetal1", 2194.08, 40.56],
  ["TopMetal1", 2194.08, 116.16], ["TopMetal1", 2194.08, 191.76], ["TopMetal1", 2194.08, 267.36], ["TopMetal1", 2194.08, 342.96], ["TopMetal1", 2194.08, 418.56],
  ["TopMetal1", 2194.08, 494.16], ["TopMetal1", 2194.08, 569.76], ["TopMetal1", 2269.68, 40.56], ["TopMetal1", 2269.68, 116.16], ["TopMetal1", 2269.68, 191.76],
  ["TopMetal1", 2269.68, 267.36], ["TopMetal1", 2269.68, 342.96], ["TopMetal1", 2269.68, 418.56], ["TopMetal1", 2269.68, 494.16], ["TopMetal1", 2269.68, 569.76],
  ["TopMetal1", 2345.28, 40.56], ["TopMetal1", 2345.28, 116.16], ["TopMetal1", 2345.28, 191.76], ["TopMetal1", 2345.28, 267.36], ["TopMetal1", 2345.28, 342.96],
  ["TopMetal1", 2345.28, 418.56], ["TopMetal1", 2345.28, 494.16], ["TopMetal1", 2345.28, 569.76], ["TopMetal1", 2420.88, 40.56], ["TopMetal1", 2420.88, 116.16],
  ["TopMetal1", 2420.88, 191.76], ["TopMetal1", 2420.88, 267.36], ["TopMetal1", 2420.88, 342.96], ["TopMetal1", 2420.88, 418.56], ["TopMetal1", 2420.88, 494.16],
  ["TopMetal1", 2420.88, 569.76], ["TopMetal1", 2496.48, 40.56], ["TopMetal1", 2496.48, 116.16], ["TopMetal1", 2496.48, 191.76], ["TopMetal1", 2496.48, 267.36],
  ["TopMetal1", 2496.48, 342.96], ["TopMetal1", 2496.48, 418.56], ["TopMetal1", 2496.48, 494.16], ["TopMetal1", 2496.48, 569.76], ["TopMetal1", 2572.08, 40.56],
  ["TopMetal1", 2572.08, 116.16], ["TopMetal1", 2572.08, 191.76], ["TopMetal1", 2572.08, 267.36], ["TopMetal1", 2572.08, 342.96], ["TopMetal1", 2572.08, 418.56],
  ["TopMetal1", 2572.08, 494.16], ["TopMetal1", 2572.08, 569.76], ["TopMetal1", 2647.68, 40.56], ["TopMetal1", 2647.68, 116.16], ["TopMetal1", 2647.68, 191.76],
  ["TopMetal1", 2647.68, 267.36], ["TopMetal1", 2647.68, 342.96], ["TopMetal1", 2647.68, 418.56], ["TopMetal1", 2647.68, 494.16], ["TopMetal1", 2647.68, 569.76],
]
# VSS: u_ringlet2, whose feeds stop 78.36 um from an edge
sources.VSS = [
  ["TopMetal1", 39.48, 78.36], ["TopMetal1", 39.48, 153.96], ["TopMetal1", 39.48, 229.56], ["TopMetal1", 39.48, 305.16], ["TopMetal1", 39.48, 380.76],
  ["TopMetal1", 39.48, 456.36], ["TopMetal1", 39.48, 531.96], ["TopMetal1", 39.48, 607.56], ["TopMetal1", 115.08, 78.36], ["TopMetal1", 115.08, 153.96],
  ["TopMetal1", 115.08, 229.56], ["TopMetal1", 115.08, 305.16], ["TopMetal1", 115.08, 380.76], ["TopMetal1", 115.08, 456.36], ["TopMetal1", 115.08, 531.96],
  ["TopMetal1", 115.08, 607.56], ["TopMetal1", 190.68, 78.36], ["TopMetal1", 190.68, 153.96], ["TopMetal1", 190.68, 229.56], ["TopMetal1", 190.68, 305.16],
  ["TopMetal1", 190.68, 380.76], ["TopMetal1", 190.68, 456.36], ["TopMetal1", 190.68, 531.96], ["TopMetal1", 190.68, 607.56], ["TopMetal1", 266.28, 78.36],
  ["TopMetal1", 266.28, 153.96], ["TopMetal1", 266.28, 229.56], ["TopMetal1", 266.28, 305.16], ["TopMetal1", 266.28, 380.76], ["TopMetal1", 266.28, 456.36],
  ["TopMetal1", 266.28, 531.96], ["TopMetal1", 266.28, 607.56], ["TopMetal1", 341.88, 78.36], ["TopMetal1", 341.88, 153.96], ["TopMetal1", 341.88, 229.56],
  ["TopMetal1", 341.88, 305.16], ["TopMetal1", 341.88, 380.76], ["TopMetal1", 341.88, 456.36], ["TopMetal1", 341.88, 531.96], ["TopMetal1", 341.88, 607.56],
  ["TopMetal1", 417.48, 78.36], ["TopMetal1", 417.48, 153.96], ["TopMetal1", 417.48, 229.56], ["TopMetal1", 417.48, 305.16], ["TopMetal1", 417.48, 380.76],
  ["TopMetal1", 417.48, 456.36], ["TopMetal1", 417.48, 531.96], ["TopMetal1", 417.48, 607.56], ["TopMetal1", 493.08, 78.36], ["TopMetal1", 493.08, 153.96],
  ["TopMetal1", 493.08, 229.56], ["TopMetal1", 493.08, 305.16], ["TopMetal1", 493.08, 380.76], ["TopMetal1", 493.08, 456.36], ["TopMetal1", 493.08, 531.96],
  ["TopMetal1", 493.08, 607.56], ["TopMetal1", 568.68, 78.36], ["TopMetal1", 568.68, 153.96], ["TopMetal1", 568.68, 229.56], ["TopMetal1", 568.68, 305.16],
  ["TopMetal1", 568.68, 380.76], ["TopMetal1", 568.68, 456.36], ["TopMetal1", 568.68, 531.96], ["TopMetal1", 568.68, 607.56], ["TopMetal1", 644.28, 78.36],
  ["TopMetal1", 644.28, 153.96], ["TopMetal1", 644.28, 229.56], ["TopMetal1", 644.28, 305.16], ["TopMetal1", 644.28, 380.76], ["TopMetal1", 644.28, 456.36],
  ["TopMetal1", 644.28, 531.96], ["TopMetal1", 644.28, 607.56], ["TopMetal1", 719.88, 78.36], ["TopMetal1", 719.88, 153.96], ["TopMetal1", 719.88, 229.56],
  ["TopMetal1", 719.88, 305.16], ["TopMetal1", 719.88, 380.76], ["TopMetal1", 719.88, 456.36], ["TopMetal1", 719.88, 531.96], ["TopMetal1", 719.88, 607.56],
  ["TopMetal1", 795.48, 78.36], ["TopMetal1", 795.48, 153.96], ["TopMetal1", 795.48, 229.56], ["TopMetal1", 795.48, 305.16], ["TopMetal1", 795.48, 380.76],
  ["TopMetal1", 795.48, 456.36], ["TopMetal1", 795.48, 531.96], ["TopMetal1", 795.48, 607.56], ["TopMetal1", 871.08, 78.36], ["TopMetal1", 871.08, 153.96],
  ["TopMetal1", 871.08, 229.56], ["TopMetal1", 871.08, 305.16], ["TopMetal1", 871.08, 380.76], ["TopMetal1", 871.08, 456.36], ["TopMetal1", 871.08, 531.96],
  ["TopMetal1", 871.08, 607.56], ["TopMetal1", 946.68, 78.36], ["TopMetal1", 946.68, 153.96], ["TopMetal1", 946.68, 229.56], ["TopMetal1", 946.68, 305.16],
  ["TopMetal1", 946.68, 380.76], ["TopMetal1", 946.68, 456.36], ["TopMetal1", 946.68, 531.96], ["TopMetal1", 946.68, 607.56], ["TopMetal1", 1022.28, 78.36],
  ["TopMetal1", 1022.28, 153.96], ["TopMetal1", 1022.28, 229.56], ["TopMetal1", 1022.28, 305.16], ["TopMetal1", 1022.28, 380.76], ["TopMetal1", 1022.28, 456.36],
  ["TopMetal1", 1022.28, 531.96], ["TopMetal1", 1022.28, 607.56], ["TopMetal1", 1097.88, 78.36], ["TopMetal1", 1097.88, 153.96], ["TopMetal1", 1097.88, 229.56],
  ["TopMetal1", 1097.88, 305.16], ["TopMetal1", 1097.88, 380.76], ["TopMetal1", 1097.88, 456.36], ["TopMetal1", 1097.88, 531.96], ["TopMetal1", 1097.88, 607.56],
  ["TopMetal1", 1173.48, 78.36], ["TopMetal1", 1173.48, 153.96], ["TopMetal1", 1173.48, 229.56], ["TopMetal1", 1173.48, 305.16], ["TopMetal1", 1173.48, 380.76],
  ["TopMetal1", 1173.48, 456.36], ["TopMetal1", 1173.48, 531.96], ["TopMetal1", 1173.48, 607.56], ["TopMetal1", 1249.08, 78.36], ["TopMetal1", 1249.08, 153.96],
  ["TopMetal1", 1249.08, 229.56], ["TopMetal1", 1249.08, 305.16], ["TopMetal1", 1249.08, 380.76], ["TopMetal1", 1249.08, 456.36], ["TopMetal1", 1249.08, 531.96],
  ["TopMetal1", 1249.08, 607.56], ["TopMetal1", 1324.68, 78.36], ["TopMetal1", 1324.68, 153.96], ["TopMetal1", 1324.68, 229.56], ["TopMetal1", 1324.68, 305.16],
  ["TopMetal1", 1324.68, 380.76], ["TopMetal1", 1324.68, 456.36], ["TopMetal1", 1324.68, 531.96], ["TopMetal1", 1324.68, 607.56], ["TopMetal1", 1400.28, 78.36],
  ["TopMetal1", 1400.28, 153.96], ["TopMetal1", 1400.28, 229.56], ["TopMetal1", 1400.28, 305.16], ["TopMetal1", 1400.28, 380.76], ["TopMetal1", 1400.28, 456.36],
  ["TopMetal1", 1400.28, 531.96], ["TopMetal1", 1400.28, 607.56], ["TopMetal1", 1475.88, 78.36], ["TopMetal1", 1475.88, 153.96], ["TopMetal1", 1475.88, 229.56],
  ["TopMetal1", 1475.88, 305.16], ["TopMetal1", 1475.88, 380.76], ["TopMetal1", 1475.88, 456.36], ["TopMetal1", 1475.88, 531.96], ["TopMetal1", 1475.88, 607.56],
  ["TopMetal1", 1551.48, 78.36], ["TopMetal1", 1551.48, 153.96], ["TopMetal1", 1551.48, 229.56], ["TopMetal1", 1551.48, 305.16], ["TopMetal1", 1551.48, 380.76],
  ["TopMetal1", 1551.48, 456.36], ["TopMetal1", 1551.48, 531.96], ["TopMetal1", 1551.48, 607.56], ["TopMetal1", 1627.08, 78.36], ["TopMetal1", 1627.08, 153.96],
  ["TopMetal1", 1627.08, 229.56], ["TopMetal1", 1627.08, 305.16], ["TopMetal1", 1627.08, 380.76], ["TopMetal1", 1627.08, 456.36], ["TopMetal1", 1627.08, 531.96],
  ["TopMetal1", 1627.08, 607.56], ["TopMetal1", 1702.68, 78.36], ["TopMetal1", 1702.68, 153.96], ["TopMetal1", 1702.68, 229.56], ["TopMetal1", 1702.68, 305.16],
  ["TopMetal1", 1702.68, 380.76], ["TopMetal1", 1702.68, 456.36], ["TopMetal1", 1702.68, 531.96], ["TopMetal1", 1702.68, 607.56], ["TopMetal1", 1778.28, 78.36],
  ["TopMetal1", 1778.28, 153.96], ["TopMetal1", 1778.28, 229.56], ["TopMetal1", 1778.28, 305.16], ["TopMetal1", 1778.28, 380.76], ["TopMetal1", 1778.28, 456.36],
  ["TopMetal1", 1778.28, 531.96], ["TopMetal1", 1778.28, 607.56], ["TopMetal1", 1853.88, 78.36], ["TopMetal1", 1853.88, 153.96], ["TopMetal1", 1853.88, 229.56],
  ["TopMetal1", 1853.88, 305.16], ["TopMetal1", 1853.88, 380.76], ["TopMetal1", 1853.88, 456.36], ["TopMetal1", 1853.88, 531.96], ["TopMetal1", 1853.88, 607.56],
  ["TopMetal1", 1929.48, 78.36], ["TopMetal1", 1929.48, 153.96], ["TopMetal1", 1929.48, 229.56], ["TopMetal1", 1929.48, 305.16], ["TopMetal1", 1929.48, 380.76],
  ["TopMetal1", 1929.48, 456.36], ["TopMetal1", 1929.48, 531.96], ["TopMetal1", 1929.48, 607.56], ["TopMetal1", 2005.08, 78.36], ["TopMetal1", 2005.08, 153.96],
  ["TopMetal1", 2005.08, 229.56], ["TopMetal1", 2005.08, 305.16], ["TopMetal1", 2005.08, 380.76], ["TopMetal1", 2005.08, 456.36], ["TopMetal1", 2005.08, 531.96],
  ["TopMetal1", 2005.08, 607.56], ["TopMetal1", 2080.68, 78.36], ["TopMetal1", 2080.68, 153.96], ["TopMetal1", 2080.68, 229.56], ["TopMetal1", 2080.68, 305.16],
  ["TopMetal1", 2080.68, 380.76], ["TopMetal1", 2080.68, 456.36], ["TopMetal1", 2080.68, 531.96], ["TopMetal1", 2080.68, 607.56], ["TopMetal1", 2156.28, 78.36],
  ["TopMetal1", 2156.28, 153.96], ["TopMetal1", 2156.28, 229.56], ["TopMetal1", 2156.28, 305.16], ["TopMetal1", 2156.28, 380.76], ["TopMetal1", 2156.28, 456.36],
  ["TopMetal1", 2156.28, 531.96], ["TopMetal1", 2156.28, 607.56], ["TopMetal1", 2231.88, 78.36], ["TopMetal1", 2231.88, 153.96], ["TopMetal1", 2231.88, 229.56],
  ["TopMetal1", 2231.88, 305.16], ["TopMetal1", 2231.88, 380.76], ["TopMetal1", 2231.88, 456.36], ["TopMetal1", 2231.88, 531.96], ["TopMetal1", 2231.88, 607.56],
  ["TopMetal1", 2307.48, 78.36], ["TopMetal1", 2307.48, 153.96], ["TopMetal1", 2307.48, 229.56], ["TopMetal1", 2307.48, 305.16], ["TopMetal1", 2307.48, 380.76],
  ["TopMetal1", 2307.48, 456.36], ["TopMetal1", 2307.48, 531.96], ["TopMetal1", 2307.48, 607.56], ["TopMetal1", 2383.08, 78.36], ["TopMetal1", 2383.08, 153.96],
  ["TopMetal1", 2383.08, 229.56], ["TopMetal1", 2383.08, 305.16], ["TopMetal1", 2383.08, 380.76], ["TopMetal1", 2383.08, 456.36], ["TopMetal1", 2383.08, 531.96],
  ["TopMetal1", 2383.08, 607.56], ["TopMetal1", 2458.68, 78.36], ["TopMetal1", 2458.68, 153.96], ["TopMetal1", 2458.68, 229.56], ["TopMetal1", 2458.68, 305.16],
  ["TopMetal1", 2458.68, 380.76], ["TopMetal1", 2458.68, 456.36], ["TopMetal1", 2458.68, 531.96], ["TopMetal1", 2458.68, 607.56], ["TopMetal1", 2534.28, 78.36],
  ["TopMetal1", 2534.28, 153.96], ["TopMetal1", 2534.28, 229.56], ["TopMetal1", 2534.28, 305.16], ["TopMetal1", 2534.28, 380.76], ["TopMetal1", 2534.28, 456.36],
  ["TopMetal1", 2534.28, 531.96], ["TopMetal1", 2534.28, 607.56], ["TopMetal1", 2609.88, 78.36], ["TopMetal1", 2609.88, 153.96], ["TopMetal1", 2609.88, 229.56],
  ["TopMetal1", 2609.88, 305.16], ["TopMetal1", 2609.88, 380.76], ["TopMetal1", 2609.88, 456.36], ["TopMetal1", 2609.88, 531.96], ["TopMetal1", 2609.88, 607.56],
  ["TopMetal1", 2685.48, 78.36], ["TopMetal1", 2685.48, 153.96], ["TopMetal1", 2685.48, 229.56], ["TopMetal1", 2685.48, 305.16], ["TopMetal1", 2685.48, 380.76],
  ["TopMetal1", 2685.48, 456.36], ["TopMetal1", 2685.48, 531.96], ["TopMetal1", 2685.48, 607.56],
]
# END FEED POINTS

# WORKLOAD
# Power comes from the own bench's first run, with receive, transit and add
# traffic, register reads and out-of-service sequences.
workload = "test=traffic,seed=1"
