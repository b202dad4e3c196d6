include = "signoff/rpr_ringlet.limits.toml"
design = "designs/rpr_ringlet.json"

[files]
synth = "build/rpr_ringlet/synth.v"
def = "build/rpr_ringlet/final.def"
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
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["rr_out_*"]
modes = ["func"]
output_ns = [0.0, 16.0]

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

# IR DROP FEEDS
# The top feeds the TopMetal1 straps through vias from its TopMetal2 straps,
# every 75.6 um, and each point below is such a via. For each net they are
# those of the copy whose feeds stop furthest from its south or north edge.
# BEGIN FEED POINTS
# Written by scripts/feed_points.py from build/rpr_mac/final.def: 'make feed-points'.
[power]
# VDD: u_ringlet1, whose feeds stop 72.68 um from an edge
sources.VDD = [
  ["TopMetal1", 65.37, 48.12], ["TopMetal1", 65.37, 123.72], ["TopMetal1", 65.37, 199.32], ["TopMetal1", 65.37, 274.92], ["TopMetal1", 65.37, 350.52],
  ["TopMetal1", 65.37, 426.12], ["TopMetal1", 65.37, 501.72], ["TopMetal1", 65.37, 577.32], ["TopMetal1", 77.28, 48.12], ["TopMetal1", 77.28, 123.72],
  ["TopMetal1", 77.28, 199.32], ["TopMetal1", 77.28, 274.92], ["TopMetal1", 77.28, 350.52], ["TopMetal1", 77.28, 426.12], ["TopMetal1", 77.28, 501.72],
  ["TopMetal1", 77.28, 577.32], ["TopMetal1", 141.90, 48.12], ["TopMetal1", 141.90, 123.72], ["TopMetal1", 141.90, 199.32], ["TopMetal1", 141.90, 274.92],
  ["TopMetal1", 141.90, 350.52], ["TopMetal1", 141.90, 426.12], ["TopMetal1", 141.90, 501.72], ["TopMetal1", 141.90, 577.32], ["TopMetal1", 152.88, 48.12],
  ["TopMetal1", 152.88, 123.72], ["TopMetal1", 152.88, 199.32], ["TopMetal1", 152.88, 274.92], ["TopMetal1", 152.88, 350.52], ["TopMetal1", 152.88, 426.12],
  ["TopMetal1", 152.88, 501.72], ["TopMetal1", 152.88, 577.32], ["TopMetal1", 218.43, 48.12], ["TopMetal1", 218.43, 123.72], ["TopMetal1", 218.43, 199.32],
  ["TopMetal1", 218.43, 274.92], ["TopMetal1", 218.43, 350.52], ["TopMetal1", 218.43, 426.12], ["TopMetal1", 218.43, 501.72], ["TopMetal1", 218.43, 577.32],
  ["TopMetal1", 228.48, 48.12], ["TopMetal1", 228.48, 123.72], ["TopMetal1", 228.48, 199.32], ["TopMetal1", 228.48, 274.92], ["TopMetal1", 228.48, 350.52],
  ["TopMetal1", 228.48, 426.12], ["TopMetal1", 228.48, 501.72], ["TopMetal1", 228.48, 577.32], ["TopMetal1", 294.96, 48.12], ["TopMetal1", 294.96, 123.72],
  ["TopMetal1", 294.96, 199.32], ["TopMetal1", 294.96, 274.92], ["TopMetal1", 294.96, 350.52], ["TopMetal1", 294.96, 426.12], ["TopMetal1", 294.96, 501.72],
  ["TopMetal1", 294.96, 577.32], ["TopMetal1", 304.08, 48.12], ["TopMetal1", 304.08, 123.72], ["TopMetal1", 304.08, 199.32], ["TopMetal1", 304.08, 274.92],
  ["TopMetal1", 304.08, 350.52], ["TopMetal1", 304.08, 426.12], ["TopMetal1", 304.08, 501.72], ["TopMetal1", 304.08, 577.32], ["TopMetal1", 371.49, 48.12],
  ["TopMetal1", 371.49, 123.72], ["TopMetal1", 371.49, 199.32], ["TopMetal1", 371.49, 274.92], ["TopMetal1", 371.49, 350.52], ["TopMetal1", 371.49, 426.12],
  ["TopMetal1", 371.49, 501.72], ["TopMetal1", 371.49, 577.32], ["TopMetal1", 379.68, 48.12], ["TopMetal1", 379.68, 123.72], ["TopMetal1", 379.68, 199.32],
  ["TopMetal1", 379.68, 274.92], ["TopMetal1", 379.68, 350.52], ["TopMetal1", 379.68, 426.12], ["TopMetal1", 379.68, 501.72], ["TopMetal1", 379.68, 577.32],
  ["TopMetal1", 448.02, 48.12], ["TopMetal1", 448.02, 123.72], ["TopMetal1", 448.02, 199.32], ["TopMetal1", 448.02, 274.92], ["TopMetal1", 448.02, 350.52],
  ["TopMetal1", 448.02, 426.12], ["TopMetal1", 448.02, 501.72], ["TopMetal1", 448.02, 577.32], ["TopMetal1", 455.28, 48.12], ["TopMetal1", 455.28, 123.72],
  ["TopMetal1", 455.28, 199.32], ["TopMetal1", 455.28, 274.92], ["TopMetal1", 455.28, 350.52], ["TopMetal1", 455.28, 426.12], ["TopMetal1", 455.28, 501.72],
  ["TopMetal1", 455.28, 577.32], ["TopMetal1", 524.55, 48.12], ["TopMetal1", 524.55, 123.72], ["TopMetal1", 524.55, 199.32], ["TopMetal1", 524.55, 274.92],
  ["TopMetal1", 524.55, 350.52], ["TopMetal1", 524.55, 426.12], ["TopMetal1", 524.55, 501.72], ["TopMetal1", 524.55, 577.32], ["TopMetal1", 530.88, 48.12],
  ["TopMetal1", 530.88, 123.72], ["TopMetal1", 530.88, 199.32], ["TopMetal1", 530.88, 274.92], ["TopMetal1", 530.88, 350.52], ["TopMetal1", 530.88, 426.12],
  ["TopMetal1", 530.88, 501.72], ["TopMetal1", 530.88, 577.32], ["TopMetal1", 606.48, 48.12], ["TopMetal1", 606.48, 123.72], ["TopMetal1", 606.48, 199.32],
  ["TopMetal1", 606.48, 274.92], ["TopMetal1", 606.48, 350.52], ["TopMetal1", 606.48, 426.12], ["TopMetal1", 606.48, 501.72], ["TopMetal1", 606.48, 577.32],
  ["TopMetal1", 682.08, 48.12], ["TopMetal1", 682.08, 123.72], ["TopMetal1", 682.08, 199.32], ["TopMetal1", 682.08, 274.92], ["TopMetal1", 682.08, 350.52],
  ["TopMetal1", 682.08, 426.12], ["TopMetal1", 682.08, 501.72], ["TopMetal1", 682.08, 577.32], ["TopMetal1", 757.68, 48.12], ["TopMetal1", 757.68, 123.72],
  ["TopMetal1", 757.68, 199.32], ["TopMetal1", 757.68, 274.92], ["TopMetal1", 757.68, 350.52], ["TopMetal1", 757.68, 426.12], ["TopMetal1", 757.68, 501.72],
  ["TopMetal1", 757.68, 577.32], ["TopMetal1", 833.28, 48.12], ["TopMetal1", 833.28, 123.72], ["TopMetal1", 833.28, 199.32], ["TopMetal1", 833.28, 274.92],
  ["TopMetal1", 833.28, 350.52], ["TopMetal1", 833.28, 426.12], ["TopMetal1", 833.28, 501.72], ["TopMetal1", 833.28, 577.32], ["TopMetal1", 908.88, 48.12],
  ["TopMetal1", 908.88, 123.72], ["TopMetal1", 908.88, 199.32], ["TopMetal1", 908.88, 274.92], ["TopMetal1", 908.88, 350.52], ["TopMetal1", 908.88, 426.12],
  ["TopMetal1", 908.88, 501.72], ["TopMetal1", 908.88, 577.32], ["TopMetal1", 984.48, 48.12], ["TopMetal1", 984.48, 123.72], ["TopMetal1", 984.48, 199.32],
  ["TopMetal1", 984.48, 274.92], ["TopMetal1", 984.48, 350.52], ["TopMetal1", 984.48, 426.12], ["TopMetal1", 984.48, 501.72], ["TopMetal1", 984.48, 577.32],
  ["TopMetal1", 1060.08, 48.12], ["TopMetal1", 1060.08, 123.72], ["TopMetal1", 1060.08, 199.32], ["TopMetal1", 1060.08, 274.92], ["TopMetal1", 1060.08, 350.52],
  ["TopMetal1", 1060.08, 426.12], ["TopMetal1", 1060.08, 501.72], ["TopMetal1", 1060.08, 577.32], ["TopMetal1", 1135.68, 48.12], ["TopMetal1", 1135.68, 123.72],
  ["TopMetal1", 1135.68, 199.32], ["TopMetal1", 1135.68, 274.92], ["TopMetal1", 1135.68, 350.52], ["TopMetal1", 1135.68, 426.12], ["TopMetal1", 1135.68, 501.72],
  ["TopMetal1", 1135.68, 577.32], ["TopMetal1", 1211.28, 48.12], ["TopMetal1", 1211.28, 123.72], ["TopMetal1", 1211.28, 199.32], ["TopMetal1", 1211.28, 274.92],
  ["TopMetal1", 1211.28, 350.52], ["TopMetal1", 1211.28, 426.12], ["TopMetal1", 1211.28, 501.72], ["TopMetal1", 1211.28, 577.32], ["TopMetal1", 1286.88, 48.12],
  ["TopMetal1", 1286.88, 123.72], ["TopMetal1", 1286.88, 199.32], ["TopMetal1", 1286.88, 274.92], ["TopMetal1", 1286.88, 350.52], ["TopMetal1", 1286.88, 426.12],
  ["TopMetal1", 1286.88, 501.72], ["TopMetal1", 1286.88, 577.32], ["TopMetal1", 1362.48, 48.12], ["TopMetal1", 1362.48, 123.72], ["TopMetal1", 1362.48, 199.32],
  ["TopMetal1", 1362.48, 274.92], ["TopMetal1", 1362.48, 350.52], ["TopMetal1", 1362.48, 426.12], ["TopMetal1", 1362.48, 501.72], ["TopMetal1", 1362.48, 577.32],
  ["TopMetal1", 1438.08, 48.12], ["TopMetal1", 1438.08, 123.72], ["TopMetal1", 1438.08, 199.32], ["TopMetal1", 1438.08, 274.92], ["TopMetal1", 1438.08, 350.52],
  ["TopMetal1", 1438.08, 426.12], ["TopMetal1", 1438.08, 501.72], ["TopMetal1", 1438.08, 577.32], ["TopMetal1", 1513.68, 48.12], ["TopMetal1", 1513.68, 123.72],
  ["TopMetal1", 1513.68, 199.32], ["TopMetal1", 1513.68, 274.92], ["TopMetal1", 1513.68, 350.52], ["TopMetal1", 1513.68, 426.12], ["TopMetal1", 1513.68, 501.72],
  ["TopMetal1", 1513.68, 577.32], ["TopMetal1", 1519.44, 48.12], ["TopMetal1", 1519.44, 123.72], ["TopMetal1", 1519.44, 199.32], ["TopMetal1", 1519.44, 274.92],
  ["TopMetal1", 1519.44, 350.52], ["TopMetal1", 1519.44, 426.12], ["TopMetal1", 1519.44, 501.72], ["TopMetal1", 1519.44, 577.32], ["TopMetal1", 1589.28, 48.12],
  ["TopMetal1", 1589.28, 123.72], ["TopMetal1", 1589.28, 199.32], ["TopMetal1", 1589.28, 274.92], ["TopMetal1", 1589.28, 350.52], ["TopMetal1", 1589.28, 426.12],
  ["TopMetal1", 1589.28, 501.72], ["TopMetal1", 1589.28, 577.32], ["TopMetal1", 1595.97, 48.12], ["TopMetal1", 1595.97, 123.72], ["TopMetal1", 1595.97, 199.32],
  ["TopMetal1", 1595.97, 274.92], ["TopMetal1", 1595.97, 350.52], ["TopMetal1", 1595.97, 426.12], ["TopMetal1", 1595.97, 501.72], ["TopMetal1", 1595.97, 577.32],
  ["TopMetal1", 1664.88, 48.12], ["TopMetal1", 1664.88, 123.72], ["TopMetal1", 1664.88, 199.32], ["TopMetal1", 1664.88, 274.92], ["TopMetal1", 1664.88, 350.52],
  ["TopMetal1", 1664.88, 426.12], ["TopMetal1", 1664.88, 501.72], ["TopMetal1", 1664.88, 577.32], ["TopMetal1", 1672.50, 48.12], ["TopMetal1", 1672.50, 123.72],
  ["TopMetal1", 1672.50, 199.32], ["TopMetal1", 1672.50, 274.92], ["TopMetal1", 1672.50, 350.52], ["TopMetal1", 1672.50, 426.12], ["TopMetal1", 1672.50, 501.72],
  ["TopMetal1", 1672.50, 577.32], ["TopMetal1", 1740.48, 48.12], ["TopMetal1", 1740.48, 123.72], ["TopMetal1", 1740.48, 199.32], ["TopMetal1", 1740.48, 274.92],
  ["TopMetal1", 1740.48, 350.52], ["TopMetal1", 1740.48, 426.12], ["TopMetal1", 1740.48, 501.72], ["TopMetal1", 1740.48, 577.32], ["TopMetal1", 1749.03, 48.12],
  ["TopMetal1", 1749.03, 123.72], ["TopMetal1", 1749.03, 199.32], ["TopMetal1", 1749.03, 274.92], ["TopMetal1", 1749.03, 350.52], ["TopMetal1", 1749.03, 426.12],
  ["TopMetal1", 1749.03, 501.72], ["TopMetal1", 1749.03, 577.32], ["TopMetal1", 1816.08, 48.12], ["TopMetal1", 1816.08, 123.72], ["TopMetal1", 1816.08, 199.32],
  ["TopMetal1", 1816.08, 274.92], ["TopMetal1", 1816.08, 350.52], ["TopMetal1", 1816.08, 426.12], ["TopMetal1", 1816.08, 501.72], ["TopMetal1", 1816.08, 577.32],
  ["TopMetal1", 1825.56, 48.12], ["TopMetal1", 1825.56, 123.72], ["TopMetal1", 1825.56, 199.32], ["TopMetal1", 1825.56, 274.92], ["TopMetal1", 1825.56, 350.52],
  ["TopMetal1", 1825.56, 426.12], ["TopMetal1", 1825.56, 501.72], ["TopMetal1", 1825.56, 577.32], ["TopMetal1", 1891.68, 48.12], ["TopMetal1", 1891.68, 123.72],
  ["TopMetal1", 1891.68, 199.32], ["TopMetal1", 1891.68, 274.92], ["TopMetal1", 1891.68, 350.52], ["TopMetal1", 1891.68, 426.12], ["TopMetal1", 1891.68, 501.72],
  ["TopMetal1", 1891.68, 577.32], ["TopMetal1", 1902.09, 48.12], ["TopMetal1", 1902.09, 123.72], ["TopMetal1", 1902.09, 199.32], ["TopMetal1", 1902.09, 274.92],
  ["TopMetal1", 1902.09, 350.52], ["TopMetal1", 1902.09, 426.12], ["TopMetal1", 1902.09, 501.72], ["TopMetal1", 1902.09, 577.32], ["TopMetal1", 1967.28, 48.12],
  ["TopMetal1", 1967.28, 123.72], ["TopMetal1", 1967.28, 199.32], ["TopMetal1", 1967.28, 274.92], ["TopMetal1", 1967.28, 350.52], ["TopMetal1", 1967.28, 426.12],
  ["TopMetal1", 1967.28, 501.72], ["TopMetal1", 1967.28, 577.32], ["TopMetal1", 1978.62, 48.12], ["TopMetal1", 1978.62, 123.72], ["TopMetal1", 1978.62, 199.32],
  ["TopMetal1", 1978.62, 274.92], ["TopMetal1", 1978.62, 350.52], ["TopMetal1", 1978.62, 426.12], ["TopMetal1", 1978.62, 501.72], ["TopMetal1", 1978.62, 577.32],
  ["TopMetal1", 2042.88, 48.12], ["TopMetal1", 2042.88, 123.72], ["TopMetal1", 2042.88, 199.32], ["TopMetal1", 2042.88, 274.92], ["TopMetal1", 2042.88, 350.52],
  ["TopMetal1", 2042.88, 426.12], ["TopMetal1", 2042.88, 501.72], ["TopMetal1", 2042.88, 577.32], ["TopMetal1", 2055.15, 48.12], ["TopMetal1", 2055.15, 123.72],
  ["TopMetal1", 2055.15, 199.32], ["TopMetal1", 2055.15, 274.92], ["TopMetal1", 2055.15, 350.52], ["TopMetal1", 2055.15, 426.12], ["TopMetal1", 2055.15, 501.72],
  ["TopMetal1", 2055.15, 577.32], ["TopMetal1", 2118.48, 48.12], ["TopMetal1", 2118.48, 123.72], ["TopMetal1", 2118.48, 199.32], ["TopMetal1", 2118.48, 274.92],
  ["TopMetal1", 2118.48, 350.52], ["TopMetal1", 2118.48, 426.12], ["TopMetal1", 2118.48, 501.72], ["TopMetal1", 2118.48, 577.32], ["TopMetal1", 2131.68, 48.12],
  ["TopMetal1", 2131.68, 123.72], ["TopMetal1", 2131.68, 199.32], ["TopMetal1", 2131.68, 274.92], ["TopMetal1", 2131.68, 350.52], ["TopMetal1", 2131.68, 426.12],
  ["TopMetal1", 2131.68, 501.72], ["TopMetal1", 2131.68, 577.32], ["TopMetal1", 2194.08, 48.12], ["TopMetal1", 2194.08, 123.72], ["TopMetal1", 2194.08, 199.32],
  ["TopMetal1", 2194.08, 274.92], ["TopMetal1", 2194.08, 350.52], ["TopMetal1", 2194.08, 426.12], ["TopMetal1", 2194.08, 501.72], ["TopMetal1", 2194.08, 577.32],
  ["TopMetal1", 2208.21, 48.12], ["TopMetal1", 2208.21, 123.72], ["TopMetal1", 2208.21, 199.32], ["TopMetal1", 2208.21, 274.92], ["TopMetal1", 2208.21, 350.52],
  ["TopMetal1", 2208.21, 426.12], ["TopMetal1", 2208.21, 501.72], ["TopMetal1", 2208.21, 577.32], ["TopMetal1", 2269.68, 48.12], ["TopMetal1", 2269.68, 123.72],
  ["TopMetal1", 2269.68, 199.32], ["TopMetal1", 2269.68, 274.92], ["TopMetal1", 2269.68, 350.52], ["TopMetal1", 2269.68, 426.12], ["TopMetal1", 2269.68, 501.72],
  ["TopMetal1", 2269.68, 577.32], ["TopMetal1", 2284.74, 48.12], ["TopMetal1", 2284.74, 123.72], ["TopMetal1", 2284.74, 199.32], ["TopMetal1", 2284.74, 274.92],
  ["TopMetal1", 2284.74, 350.52], ["TopMetal1", 2284.74, 426.12], ["TopMetal1", 2284.74, 501.72], ["TopMetal1", 2284.74, 577.32], ["TopMetal1", 2345.28, 48.12],
  ["TopMetal1", 2345.28, 123.72], ["TopMetal1", 2345.28, 199.32], ["TopMetal1", 2345.28, 274.92], ["TopMetal1", 2345.28, 350.52], ["TopMetal1", 2345.28, 426.12],
  ["TopMetal1", 2345.28, 501.72], ["TopMetal1", 2345.28, 577.32], ["TopMetal1", 2361.27, 48.12], ["TopMetal1", 2361.27, 123.72], ["TopMetal1", 2361.27, 199.32],
  ["TopMetal1", 2361.27, 274.92], ["TopMetal1", 2361.27, 350.52], ["TopMetal1", 2361.27, 426.12], ["TopMetal1", 2361.27, 501.72], ["TopMetal1", 2361.27, 577.32],
  ["TopMetal1", 2420.88, 48.12], ["TopMetal1", 2420.88, 123.72], ["TopMetal1", 2420.88, 199.32], ["TopMetal1", 2420.88, 274.92], ["TopMetal1", 2420.88, 350.52],
  ["TopMetal1", 2420.88, 426.12], ["TopMetal1", 2420.88, 501.72], ["TopMetal1", 2420.88, 577.32], ["TopMetal1", 2437.80, 48.12], ["TopMetal1", 2437.80, 123.72],
  ["TopMetal1", 2437.80, 199.32], ["TopMetal1", 2437.80, 274.92], ["TopMetal1", 2437.80, 350.52], ["TopMetal1", 2437.80, 426.12], ["TopMetal1", 2437.80, 501.72],
  ["TopMetal1", 2437.80, 577.32], ["TopMetal1", 2496.48, 48.12], ["TopMetal1", 2496.48, 123.72], ["TopMetal1", 2496.48, 199.32], ["TopMetal1", 2496.48, 274.92],
  ["TopMetal1", 2496.48, 350.52], ["TopMetal1", 2496.48, 426.12], ["TopMetal1", 2496.48, 501.72], ["TopMetal1", 2496.48, 577.32], ["TopMetal1", 2514.33, 48.12],
  ["TopMetal1", 2514.33, 123.72], ["TopMetal1", 2514.33, 199.32], ["TopMetal1", 2514.33, 274.92], ["TopMetal1", 2514.33, 350.52], ["TopMetal1", 2514.33, 426.12],
  ["TopMetal1", 2514.33, 501.72], ["TopMetal1", 2514.33, 577.32], ["TopMetal1", 2572.08, 48.12], ["TopMetal1", 2572.08, 123.72], ["TopMetal1", 2572.08, 199.32],
  ["TopMetal1", 2572.08, 274.92], ["TopMetal1", 2572.08, 350.52], ["TopMetal1", 2572.08, 426.12], ["TopMetal1", 2572.08, 501.72], ["TopMetal1", 2572.08, 577.32],
  ["TopMetal1", 2590.86, 48.12], ["TopMetal1", 2590.86, 123.72], ["TopMetal1", 2590.86, 199.32], ["TopMetal1", 2590.86, 274.92], ["TopMetal1", 2590.86, 350.52],
  ["TopMetal1", 2590.86, 426.12], ["TopMetal1", 2590.86, 501.72], ["TopMetal1", 2590.86, 577.32], ["TopMetal1", 2647.68, 48.12], ["TopMetal1", 2647.68, 123.72],
  ["TopMetal1", 2647.68, 199.32], ["TopMetal1", 2647.68, 274.92], ["TopMetal1", 2647.68, 350.52], ["TopMetal1", 2647.68, 426.12], ["TopMetal1", 2647.68, 501.72],
  ["TopMetal1", 2647.68, 577.32], ["TopMetal1", 2667.39, 48.12], ["TopMetal1", 2667.39, 123.72], ["TopMetal1", 2667.39, 199.32], ["TopMetal1", 2667.39, 274.92],
  ["TopMetal1", 2667.39, 350.52], ["TopMetal1", 2667.39, 426.12], ["TopMetal1", 2667.39, 501.72], ["TopMetal1", 2667.39, 577.32],
]
# VSS: u_ringlet3, whose feeds stop 70.80 um from an edge
sources.VSS = [
  ["TopMetal1", 39.48, 70.80], ["TopMetal1", 39.48, 146.40], ["TopMetal1", 39.48, 222.00], ["TopMetal1", 39.48, 297.60], ["TopMetal1", 39.48, 373.20],
  ["TopMetal1", 39.48, 448.80], ["TopMetal1", 39.48, 524.40], ["TopMetal1", 39.48, 600.00], ["TopMetal1", 59.17, 70.80], ["TopMetal1", 59.17, 146.40],
  ["TopMetal1", 59.17, 222.00], ["TopMetal1", 59.17, 297.60], ["TopMetal1", 59.17, 373.20], ["TopMetal1", 59.17, 448.80], ["TopMetal1", 59.17, 524.40],
  ["TopMetal1", 59.17, 600.00], ["TopMetal1", 115.08, 70.80], ["TopMetal1", 115.08, 146.40], ["TopMetal1", 115.08, 222.00], ["TopMetal1", 115.08, 297.60],
  ["TopMetal1", 115.08, 373.20], ["TopMetal1", 115.08, 448.80], ["TopMetal1", 115.08, 524.40], ["TopMetal1", 115.08, 600.00], ["TopMetal1", 135.70, 70.80],
  ["TopMetal1", 135.70, 146.40], ["TopMetal1", 135.70, 222.00], ["TopMetal1", 135.70, 297.60], ["TopMetal1", 135.70, 373.20], ["TopMetal1", 135.70, 448.80],
  ["TopMetal1", 135.70, 524.40], ["TopMetal1", 135.70, 600.00], ["TopMetal1", 190.68, 70.80], ["TopMetal1", 190.68, 146.40], ["TopMetal1", 190.68, 222.00],
  ["TopMetal1", 190.68, 297.60], ["TopMetal1", 190.68, 373.20], ["TopMetal1", 190.68, 448.80], ["TopMetal1", 190.68, 524.40], ["TopMetal1", 190.68, 600.00],
  ["TopMetal1", 212.23, 70.80], ["TopMetal1", 212.23, 146.40], ["TopMetal1", 212.23, 222.00], ["TopMetal1", 212.23, 297.60], ["TopMetal1", 212.23, 373.20],
  ["TopMetal1", 212.23, 448.80], ["TopMetal1", 212.23, 524.40], ["TopMetal1", 212.23, 600.00], ["TopMetal1", 266.28, 70.80], ["TopMetal1", 266.28, 146.40],
  ["TopMetal1", 266.28, 222.00], ["TopMetal1", 266.28, 297.60], ["TopMetal1", 266.28, 373.20], ["TopMetal1", 266.28, 448.80], ["TopMetal1", 266.28, 524.40],
  ["TopMetal1", 266.28, 600.00], ["TopMetal1", 288.76, 70.80], ["TopMetal1", 288.76, 146.40], ["TopMetal1", 288.76, 222.00], ["TopMetal1", 288.76, 297.60],
  ["TopMetal1", 288.76, 373.20], ["TopMetal1", 288.76, 448.80], ["TopMetal1", 288.76, 524.40], ["TopMetal1", 288.76, 600.00], ["TopMetal1", 341.88, 70.80],
  ["TopMetal1", 341.88, 146.40], ["TopMetal1", 341.88, 222.00], ["TopMetal1", 341.88, 297.60], ["TopMetal1", 341.88, 373.20], ["TopMetal1", 341.88, 448.80],
  ["TopMetal1", 341.88, 524.40], ["TopMetal1", 341.88, 600.00], ["TopMetal1", 365.29, 70.80], ["TopMetal1", 365.29, 146.40], ["TopMetal1", 365.29, 222.00],
  ["TopMetal1", 365.29, 297.60], ["TopMetal1", 365.29, 373.20], ["TopMetal1", 365.29, 448.80], ["TopMetal1", 365.29, 524.40], ["TopMetal1", 365.29, 600.00],
  ["TopMetal1", 417.48, 70.80], ["TopMetal1", 417.48, 146.40], ["TopMetal1", 417.48, 222.00], ["TopMetal1", 417.48, 297.60], ["TopMetal1", 417.48, 373.20],
  ["TopMetal1", 417.48, 448.80], ["TopMetal1", 417.48, 524.40], ["TopMetal1", 417.48, 600.00], ["TopMetal1", 441.82, 70.80], ["TopMetal1", 441.82, 146.40],
  ["TopMetal1", 441.82, 222.00], ["TopMetal1", 441.82, 297.60], ["TopMetal1", 441.82, 373.20], ["TopMetal1", 441.82, 448.80], ["TopMetal1", 441.82, 524.40],
  ["TopMetal1", 441.82, 600.00], ["TopMetal1", 493.08, 70.80], ["TopMetal1", 493.08, 146.40], ["TopMetal1", 493.08, 222.00], ["TopMetal1", 493.08, 297.60],
  ["TopMetal1", 493.08, 373.20], ["TopMetal1", 493.08, 448.80], ["TopMetal1", 493.08, 524.40], ["TopMetal1", 493.08, 600.00], ["TopMetal1", 518.35, 70.80],
  ["TopMetal1", 518.35, 146.40], ["TopMetal1", 518.35, 222.00], ["TopMetal1", 518.35, 297.60], ["TopMetal1", 518.35, 373.20], ["TopMetal1", 518.35, 448.80],
  ["TopMetal1", 518.35, 524.40], ["TopMetal1", 518.35, 600.00], ["TopMetal1", 568.68, 70.80], ["TopMetal1", 568.68, 146.40], ["TopMetal1", 568.68, 222.00],
  ["TopMetal1", 568.68, 297.60], ["TopMetal1", 568.68, 373.20], ["TopMetal1", 568.68, 448.80], ["TopMetal1", 568.68, 524.40], ["TopMetal1", 568.68, 600.00],
  ["TopMetal1", 594.88, 70.80], ["TopMetal1", 594.88, 146.40], ["TopMetal1", 594.88, 222.00], ["TopMetal1", 594.88, 297.60], ["TopMetal1", 594.88, 373.20],
  ["TopMetal1", 594.88, 448.80], ["TopMetal1", 594.88, 524.40], ["TopMetal1", 594.88, 600.00], ["TopMetal1", 644.28, 70.80], ["TopMetal1", 644.28, 146.40],
  ["TopMetal1", 644.28, 222.00], ["TopMetal1", 644.28, 297.60], ["TopMetal1", 644.28, 373.20], ["TopMetal1", 644.28, 448.80], ["TopMetal1", 644.28, 524.40],
  ["TopMetal1", 644.28, 600.00], ["TopMetal1", 671.41, 70.80], ["TopMetal1", 671.41, 146.40], ["TopMetal1", 671.41, 222.00], ["TopMetal1", 671.41, 297.60],
  ["TopMetal1", 671.41, 373.20], ["TopMetal1", 671.41, 448.80], ["TopMetal1", 671.41, 524.40], ["TopMetal1", 671.41, 600.00], ["TopMetal1", 719.88, 70.80],
  ["TopMetal1", 719.88, 146.40], ["TopMetal1", 719.88, 222.00], ["TopMetal1", 719.88, 297.60], ["TopMetal1", 719.88, 373.20], ["TopMetal1", 719.88, 448.80],
  ["TopMetal1", 719.88, 524.40], ["TopMetal1", 719.88, 600.00], ["TopMetal1", 747.94, 70.80], ["TopMetal1", 747.94, 146.40], ["TopMetal1", 747.94, 222.00],
  ["TopMetal1", 747.94, 297.60], ["TopMetal1", 747.94, 373.20], ["TopMetal1", 747.94, 448.80], ["TopMetal1", 747.94, 524.40], ["TopMetal1", 747.94, 600.00],
  ["TopMetal1", 795.48, 70.80], ["TopMetal1", 795.48, 146.40], ["TopMetal1", 795.48, 222.00], ["TopMetal1", 795.48, 297.60], ["TopMetal1", 795.48, 373.20],
  ["TopMetal1", 795.48, 448.80], ["TopMetal1", 795.48, 524.40], ["TopMetal1", 795.48, 600.00], ["TopMetal1", 824.47, 70.80], ["TopMetal1", 824.47, 146.40],
  ["TopMetal1", 824.47, 222.00], ["TopMetal1", 824.47, 297.60], ["TopMetal1", 824.47, 373.20], ["TopMetal1", 824.47, 448.80], ["TopMetal1", 824.47, 524.40],
  ["TopMetal1", 824.47, 600.00], ["TopMetal1", 871.08, 70.80], ["TopMetal1", 871.08, 146.40], ["TopMetal1", 871.08, 222.00], ["TopMetal1", 871.08, 297.60],
  ["TopMetal1", 871.08, 373.20], ["TopMetal1", 871.08, 448.80], ["TopMetal1", 871.08, 524.40], ["TopMetal1", 871.08, 600.00], ["TopMetal1", 901.00, 70.80],
  ["TopMetal1", 901.00, 146.40], ["TopMetal1", 901.00, 222.00], ["TopMetal1", 901.00, 297.60], ["TopMetal1", 901.00, 373.20], ["TopMetal1", 901.00, 448.80],
  ["TopMetal1", 901.00, 524.40], ["TopMetal1", 901.00, 600.00], ["TopMetal1", 946.68, 70.80], ["TopMetal1", 946.68, 146.40], ["TopMetal1", 946.68, 222.00],
  ["TopMetal1", 946.68, 297.60], ["TopMetal1", 946.68, 373.20], ["TopMetal1", 946.68, 448.80], ["TopMetal1", 946.68, 524.40], ["TopMetal1", 946.68, 600.00],
  ["TopMetal1", 977.53, 70.80], ["TopMetal1", 977.53, 146.40], ["TopMetal1", 977.53, 222.00], ["TopMetal1", 977.53, 297.60], ["TopMetal1", 977.53, 373.20],
  ["TopMetal1", 977.53, 448.80], ["TopMetal1", 977.53, 524.40], ["TopMetal1", 977.53, 600.00], ["TopMetal1", 1022.28, 70.80], ["TopMetal1", 1022.28, 146.40],
  ["TopMetal1", 1022.28, 222.00], ["TopMetal1", 1022.28, 297.60], ["TopMetal1", 1022.28, 373.20], ["TopMetal1", 1022.28, 448.80], ["TopMetal1", 1022.28, 524.40],
  ["TopMetal1", 1022.28, 600.00], ["TopMetal1", 1054.06, 70.80], ["TopMetal1", 1054.06, 146.40], ["TopMetal1", 1054.06, 222.00], ["TopMetal1", 1054.06, 297.60],
  ["TopMetal1", 1054.06, 373.20], ["TopMetal1", 1054.06, 448.80], ["TopMetal1", 1054.06, 524.40], ["TopMetal1", 1054.06, 600.00], ["TopMetal1", 1097.88, 70.80],
  ["TopMetal1", 1097.88, 146.40], ["TopMetal1", 1097.88, 222.00], ["TopMetal1", 1097.88, 297.60], ["TopMetal1", 1097.88, 373.20], ["TopMetal1", 1097.88, 448.80],
  ["TopMetal1", 1097.88, 524.40], ["TopMetal1", 1097.88, 600.00], ["TopMetal1", 1173.48, 70.80], ["TopMetal1", 1173.48, 146.40], ["TopMetal1", 1173.48, 222.00],
  ["TopMetal1", 1173.48, 297.60], ["TopMetal1", 1173.48, 373.20], ["TopMetal1", 1173.48, 448.80], ["TopMetal1", 1173.48, 524.40], ["TopMetal1", 1173.48, 600.00],
  ["TopMetal1", 1249.08, 70.80], ["TopMetal1", 1249.08, 146.40], ["TopMetal1", 1249.08, 222.00], ["TopMetal1", 1249.08, 297.60], ["TopMetal1", 1249.08, 373.20],
  ["TopMetal1", 1249.08, 448.80], ["TopMetal1", 1249.08, 524.40], ["TopMetal1", 1249.08, 600.00], ["TopMetal1", 1324.68, 70.80], ["TopMetal1", 1324.68, 146.40],
  ["TopMetal1", 1324.68, 222.00], ["TopMetal1", 1324.68, 297.60], ["TopMetal1", 1324.68, 373.20], ["TopMetal1", 1324.68, 448.80], ["TopMetal1", 1324.68, 524.40],
  ["TopMetal1", 1324.68, 600.00], ["TopMetal1", 1400.28, 70.80], ["TopMetal1", 1400.28, 146.40], ["TopMetal1", 1400.28, 222.00], ["TopMetal1", 1400.28, 297.60],
  ["TopMetal1", 1400.28, 373.20], ["TopMetal1", 1400.28, 448.80], ["TopMetal1", 1400.28, 524.40], ["TopMetal1", 1400.28, 600.00], ["TopMetal1", 1475.88, 70.80],
  ["TopMetal1", 1475.88, 146.40], ["TopMetal1", 1475.88, 222.00], ["TopMetal1", 1475.88, 297.60], ["TopMetal1", 1475.88, 373.20], ["TopMetal1", 1475.88, 448.80],
  ["TopMetal1", 1475.88, 524.40], ["TopMetal1", 1475.88, 600.00], ["TopMetal1", 1551.48, 70.80], ["TopMetal1", 1551.48, 146.40], ["TopMetal1", 1551.48, 222.00],
  ["TopMetal1", 1551.48, 297.60], ["TopMetal1", 1551.48, 373.20], ["TopMetal1", 1551.48, 448.80], ["TopMetal1", 1551.48, 524.40], ["TopMetal1", 1551.48, 600.00],
  ["TopMetal1", 1627.08, 70.80], ["TopMetal1", 1627.08, 146.40], ["TopMetal1", 1627.08, 222.00], ["TopMetal1", 1627.08, 297.60], ["TopMetal1", 1627.08, 373.20],
  ["TopMetal1", 1627.08, 448.80], ["TopMetal1", 1627.08, 524.40], ["TopMetal1", 1627.08, 600.00], ["TopMetal1", 1702.68, 70.80], ["TopMetal1", 1702.68, 146.40],
  ["TopMetal1", 1702.68, 222.00], ["TopMetal1", 1702.68, 297.60], ["TopMetal1", 1702.68, 373.20], ["TopMetal1", 1702.68, 448.80], ["TopMetal1", 1702.68, 524.40],
  ["TopMetal1", 1702.68, 600.00], ["TopMetal1", 1778.28, 70.80], ["TopMetal1", 1778.28, 146.40], ["TopMetal1", 1778.28, 222.00], ["TopMetal1", 1778.28, 297.60],
  ["TopMetal1", 1778.28, 373.20], ["TopMetal1", 1778.28, 448.80], ["TopMetal1", 1778.28, 524.40], ["TopMetal1", 1778.28, 600.00], ["TopMetal1", 1853.88, 70.80],
  ["TopMetal1", 1853.88, 146.40], ["TopMetal1", 1853.88, 222.00], ["TopMetal1", 1853.88, 297.60], ["TopMetal1", 1853.88, 373.20], ["TopMetal1", 1853.88, 448.80],
  ["TopMetal1", 1853.88, 524.40], ["TopMetal1", 1853.88, 600.00], ["TopMetal1", 1929.48, 70.80], ["TopMetal1", 1929.48, 146.40], ["TopMetal1", 1929.48, 222.00],
  ["TopMetal1", 1929.48, 297.60], ["TopMetal1", 1929.48, 373.20], ["TopMetal1", 1929.48, 448.80], ["TopMetal1", 1929.48, 524.40], ["TopMetal1", 1929.48, 600.00],
  ["TopMetal1", 2005.08, 70.80], ["TopMetal1", 2005.08, 146.40], ["TopMetal1", 2005.08, 222.00], ["TopMetal1", 2005.08, 297.60], ["TopMetal1", 2005.08, 373.20],
  ["TopMetal1", 2005.08, 448.80], ["TopMetal1", 2005.08, 524.40], ["TopMetal1", 2005.08, 600.00], ["TopMetal1", 2048.95, 70.80], ["TopMetal1", 2048.95, 146.40],
  ["TopMetal1", 2048.95, 222.00], ["TopMetal1", 2048.95, 297.60], ["TopMetal1", 2048.95, 373.20], ["TopMetal1", 2048.95, 448.80], ["TopMetal1", 2048.95, 524.40],
  ["TopMetal1", 2048.95, 600.00], ["TopMetal1", 2080.68, 70.80], ["TopMetal1", 2080.68, 146.40], ["TopMetal1", 2080.68, 222.00], ["TopMetal1", 2080.68, 297.60],
  ["TopMetal1", 2080.68, 373.20], ["TopMetal1", 2080.68, 448.80], ["TopMetal1", 2080.68, 524.40], ["TopMetal1", 2080.68, 600.00], ["TopMetal1", 2125.48, 70.80],
  ["TopMetal1", 2125.48, 146.40], ["TopMetal1", 2125.48, 222.00], ["TopMetal1", 2125.48, 297.60], ["TopMetal1", 2125.48, 373.20], ["TopMetal1", 2125.48, 448.80],
  ["TopMetal1", 2125.48, 524.40], ["TopMetal1", 2125.48, 600.00], ["TopMetal1", 2156.28, 70.80], ["TopMetal1", 2156.28, 146.40], ["TopMetal1", 2156.28, 222.00],
  ["TopMetal1", 2156.28, 297.60], ["TopMetal1", 2156.28, 373.20], ["TopMetal1", 2156.28, 448.80], ["TopMetal1", 2156.28, 524.40], ["TopMetal1", 2156.28, 600.00],
  ["TopMetal1", 2202.01, 70.80], ["TopMetal1", 2202.01, 146.40], ["TopMetal1", 2202.01, 222.00], ["TopMetal1", 2202.01, 297.60], ["TopMetal1", 2202.01, 373.20],
  ["TopMetal1", 2202.01, 448.80], ["TopMetal1", 2202.01, 524.40], ["TopMetal1", 2202.01, 600.00], ["TopMetal1", 2231.88, 70.80], ["TopMetal1", 2231.88, 146.40],
  ["TopMetal1", 2231.88, 222.00], ["TopMetal1", 2231.88, 297.60], ["TopMetal1", 2231.88, 373.20], ["TopMetal1", 2231.88, 448.80], ["TopMetal1", 2231.88, 524.40],
  ["TopMetal1", 2231.88, 600.00], ["TopMetal1", 2278.54, 70.80], ["TopMetal1", 2278.54, 146.40], ["TopMetal1", 2278.54, 222.00], ["TopMetal1", 2278.54, 297.60],
  ["TopMetal1", 2278.54, 373.20], ["TopMetal1", 2278.54, 448.80], ["TopMetal1", 2278.54, 524.40], ["TopMetal1", 2278.54, 600.00], ["TopMetal1", 2307.48, 70.80],
  ["TopMetal1", 2307.48, 146.40], ["TopMetal1", 2307.48, 222.00], ["TopMetal1", 2307.48, 297.60], ["TopMetal1", 2307.48, 373.20], ["TopMetal1", 2307.48, 448.80],
  ["TopMetal1", 2307.48, 524.40], ["TopMetal1", 2307.48, 600.00], ["TopMetal1", 2355.07, 70.80], ["TopMetal1", 2355.07, 146.40], ["TopMetal1", 2355.07, 222.00],
  ["TopMetal1", 2355.07, 297.60], ["TopMetal1", 2355.07, 373.20], ["TopMetal1", 2355.07, 448.80], ["TopMetal1", 2355.07, 524.40], ["TopMetal1", 2355.07, 600.00],
  ["TopMetal1", 2383.08, 70.80], ["TopMetal1", 2383.08, 146.40], ["TopMetal1", 2383.08, 222.00], ["TopMetal1", 2383.08, 297.60], ["TopMetal1", 2383.08, 373.20],
  ["TopMetal1", 2383.08, 448.80], ["TopMetal1", 2383.08, 524.40], ["TopMetal1", 2383.08, 600.00], ["TopMetal1", 2431.60, 70.80], ["TopMetal1", 2431.60, 146.40],
  ["TopMetal1", 2431.60, 222.00], ["TopMetal1", 2431.60, 297.60], ["TopMetal1", 2431.60, 373.20], ["TopMetal1", 2431.60, 448.80], ["TopMetal1", 2431.60, 524.40],
  ["TopMetal1", 2431.60, 600.00], ["TopMetal1", 2458.68, 70.80], ["TopMetal1", 2458.68, 146.40], ["TopMetal1", 2458.68, 222.00], ["TopMetal1", 2458.68, 297.60],
  ["TopMetal1", 2458.68, 373.20], ["TopMetal1", 2458.68, 448.80], ["TopMetal1", 2458.68, 524.40], ["TopMetal1", 2458.68, 600.00], ["TopMetal1", 2508.13, 70.80],
  ["TopMetal1", 2508.13, 146.40], ["TopMetal1", 2508.13, 222.00], ["TopMetal1", 2508.13, 297.60], ["TopMetal1", 2508.13, 373.20], ["TopMetal1", 2508.13, 448.80],
  ["TopMetal1", 2508.13, 524.40], ["TopMetal1", 2508.13, 600.00], ["TopMetal1", 2534.28, 70.80], ["TopMetal1", 2534.28, 146.40], ["TopMetal1", 2534.28, 222.00],
  ["TopMetal1", 2534.28, 297.60], ["TopMetal1", 2534.28, 373.20], ["TopMetal1", 2534.28, 448.80], ["TopMetal1", 2534.28, 524.40], ["TopMetal1", 2534.28, 600.00],
  ["TopMetal1", 2584.66, 70.80], ["TopMetal1", 2584.66, 146.40], ["TopMetal1", 2584.66, 222.00], ["TopMetal1", 2584.66, 297.60], ["TopMetal1", 2584.66, 373.20],
  ["TopMetal1", 2584.66, 448.80], ["TopMetal1", 2584.66, 524.40], ["TopMetal1", 2584.66, 600.00], ["TopMetal1", 2609.88, 70.80], ["TopMetal1", 2609.88, 146.40],
  ["TopMetal1", 2609.88, 222.00], ["TopMetal1", 2609.88, 297.60], ["TopMetal1", 2609.88, 373.20], ["TopMetal1", 2609.88, 448.80], ["TopMetal1", 2609.88, 524.40],
  ["TopMetal1", 2609.88, 600.00], ["TopMetal1", 2661.19, 70.80], ["TopMetal1", 2661.19, 146.40], ["TopMetal1", 2661.19, 222.00], ["TopMetal1", 2661.19, 297.60],
  ["TopMetal1", 2661.19, 373.20], ["TopMetal1", 2661.19, 448.80], ["TopMetal1", 2661.19, 524.40], ["TopMetal1", 2661.19, 600.00], ["TopMetal1", 2685.48, 70.80],
  ["TopMetal1", 2685.48, 146.40], ["TopMetal1", 2685.48, 222.00], ["TopMetal1", 2685.48, 297.60], ["TopMetal1", 2685.48, 373.20], ["TopMetal1", 2685.48, 448.80],
  ["TopMetal1", 2685.48, 524.40], ["TopMetal1", 2685.48, 600.00],
]
# END FEED POINTS

# WORKLOAD
# Power comes from the own bench's first run, with receive, transit and add
# traffic, register reads and out-of-service sequences.
workload = "test=traffic,seed=1"
