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
# VDD: u_ringlet0, whose feeds stop 80.24 um from an edge
sources.VDD = [
  ["TopMetal1", 59.76, 40.56], ["TopMetal1", 59.76, 116.16], ["TopMetal1", 59.76, 191.76], ["TopMetal1", 59.76, 267.36], ["TopMetal1", 59.76, 342.96],
  ["TopMetal1", 59.76, 418.56], ["TopMetal1", 59.76, 494.16], ["TopMetal1", 59.76, 569.76], ["TopMetal1", 135.36, 40.56], ["TopMetal1", 135.36, 116.16],
  ["TopMetal1", 135.36, 191.76], ["TopMetal1", 135.36, 267.36], ["TopMetal1", 135.36, 342.96], ["TopMetal1", 135.36, 418.56], ["TopMetal1", 135.36, 494.16],
  ["TopMetal1", 135.36, 569.76], ["TopMetal1", 210.96, 40.56], ["TopMetal1", 210.96, 116.16], ["TopMetal1", 210.96, 191.76], ["TopMetal1", 210.96, 267.36],
  ["TopMetal1", 210.96, 342.96], ["TopMetal1", 210.96, 418.56], ["TopMetal1", 210.96, 494.16], ["TopMetal1", 210.96, 569.76], ["TopMetal1", 286.56, 40.56],
  ["TopMetal1", 286.56, 116.16], ["TopMetal1", 286.56, 191.76], ["TopMetal1", 286.56, 267.36], ["TopMetal1", 286.56, 342.96], ["TopMetal1", 286.56, 418.56],
  ["TopMetal1", 286.56, 494.16], ["TopMetal1", 286.56, 569.76], ["TopMetal1", 362.16, 40.56], ["TopMetal1", 362.16, 116.16], ["TopMetal1", 362.16, 191.76],
  ["TopMetal1", 362.16, 267.36], ["TopMetal1", 362.16, 342.96], ["TopMetal1", 362.16, 418.56], ["TopMetal1", 362.16, 494.16], ["TopMetal1", 362.16, 569.76],
  ["TopMetal1", 437.76, 40.56], ["TopMetal1", 437.76, 116.16], ["TopMetal1", 437.76, 191.76], ["TopMetal1", 437.76, 267.36], ["TopMetal1", 437.76, 342.96],
  ["TopMetal1", 437.76, 418.56], ["TopMetal1", 437.76, 494.16], ["TopMetal1", 437.76, 569.76], ["TopMetal1", 513.36, 40.56], ["TopMetal1", 513.36, 116.16],
  ["TopMetal1", 513.36, 191.76], ["TopMetal1", 513.36, 267.36], ["TopMetal1", 513.36, 342.96], ["TopMetal1", 513.36, 418.56], ["TopMetal1", 513.36, 494.16],
  ["TopMetal1", 513.36, 569.76], ["TopMetal1", 588.96, 40.56], ["TopMetal1", 588.96, 116.16], ["TopMetal1", 588.96, 191.76], ["TopMetal1", 588.96, 267.36],
  ["TopMetal1", 588.96, 342.96], ["TopMetal1", 588.96, 418.56], ["TopMetal1", 588.96, 494.16], ["TopMetal1", 588.96, 569.76], ["TopMetal1", 664.56, 40.56],
  ["TopMetal1", 664.56, 116.16], ["TopMetal1", 664.56, 191.76], ["TopMetal1", 664.56, 267.36], ["TopMetal1", 664.56, 342.96], ["TopMetal1", 664.56, 418.56],
  ["TopMetal1", 664.56, 494.16], ["TopMetal1", 664.56, 569.76], ["TopMetal1", 740.16, 40.56], ["TopMetal1", 740.16, 116.16], ["TopMetal1", 740.16, 191.76],
  ["TopMetal1", 740.16, 267.36], ["TopMetal1", 740.16, 342.96], ["TopMetal1", 740.16, 418.56], ["TopMetal1", 740.16, 494.16], ["TopMetal1", 740.16, 569.76],
  ["TopMetal1", 815.76, 40.56], ["TopMetal1", 815.76, 116.16], ["TopMetal1", 815.76, 191.76], ["TopMetal1", 815.76, 267.36], ["TopMetal1", 815.76, 342.96],
  ["TopMetal1", 815.76, 418.56], ["TopMetal1", 815.76, 494.16], ["TopMetal1", 815.76, 569.76], ["TopMetal1", 891.36, 40.56], ["TopMetal1", 891.36, 116.16],
  ["TopMetal1", 891.36, 191.76], ["TopMetal1", 891.36, 267.36], ["TopMetal1", 891.36, 342.96], ["TopMetal1", 891.36, 418.56], ["TopMetal1", 891.36, 494.16],
  ["TopMetal1", 891.36, 569.76], ["TopMetal1", 966.96, 40.56], ["TopMetal1", 966.96, 116.16], ["TopMetal1", 966.96, 191.76], ["TopMetal1", 966.96, 267.36],
  ["TopMetal1", 966.96, 342.96], ["TopMetal1", 966.96, 418.56], ["TopMetal1", 966.96, 494.16], ["TopMetal1", 966.96, 569.76], ["TopMetal1", 1042.56, 40.56],
  ["TopMetal1", 1042.56, 116.16], ["TopMetal1", 1042.56, 191.76], ["TopMetal1", 1042.56, 267.36], ["TopMetal1", 1042.56, 342.96], ["TopMetal1", 1042.56, 418.56],
  ["TopMetal1", 1042.56, 494.16], ["TopMetal1", 1042.56, 569.76], ["TopMetal1", 1118.16, 40.56], ["TopMetal1", 1118.16, 116.16], ["TopMetal1", 1118.16, 191.76],
  ["TopMetal1", 1118.16, 267.36], ["TopMetal1", 1118.16, 342.96], ["TopMetal1", 1118.16, 418.56], ["TopMetal1", 1118.16, 494.16], ["TopMetal1", 1118.16, 569.76],
  ["TopMetal1", 1193.76, 40.56], ["TopMetal1", 1193.76, 116.16], ["TopMetal1", 1193.76, 191.76], ["TopMetal1", 1193.76, 267.36], ["TopMetal1", 1193.76, 342.96],
  ["TopMetal1", 1193.76, 418.56], ["TopMetal1", 1193.76, 494.16], ["TopMetal1", 1193.76, 569.76], ["TopMetal1", 1269.36, 40.56], ["TopMetal1", 1269.36, 116.16],
  ["TopMetal1", 1269.36, 191.76], ["TopMetal1", 1269.36, 267.36], ["TopMetal1", 1269.36, 342.96], ["TopMetal1", 1269.36, 418.56], ["TopMetal1", 1269.36, 494.16],
  ["TopMetal1", 1269.36, 569.76], ["TopMetal1", 1344.96, 40.56], ["TopMetal1", 1344.96, 116.16], ["TopMetal1", 1344.96, 191.76], ["TopMetal1", 1344.96, 267.36],
  ["TopMetal1", 1344.96, 342.96], ["TopMetal1", 1344.96, 418.56], ["TopMetal1", 1344.96, 494.16], ["TopMetal1", 1344.96, 569.76], ["TopMetal1", 1420.56, 40.56],
  ["TopMetal1", 1420.56, 116.16], ["TopMetal1", 1420.56, 191.76], ["TopMetal1", 1420.56, 267.36], ["TopMetal1", 1420.56, 342.96], ["TopMetal1", 1420.56, 418.56],
  ["TopMetal1", 1420.56, 494.16], ["TopMetal1", 1420.56, 569.76], ["TopMetal1", 1496.16, 40.56], ["TopMetal1", 1496.16, 116.16], ["TopMetal1", 1496.16, 191.76],
  ["TopMetal1", 1496.16, 267.36], ["TopMetal1", 1496.16, 342.96], ["TopMetal1", 1496.16, 418.56], ["TopMetal1", 1496.16, 494.16], ["TopMetal1", 1496.16, 569.76],
  ["TopMetal1", 1571.76, 40.56], ["TopMetal1", 1571.76, 116.16], ["TopMetal1", 1571.76, 191.76], ["TopMetal1", 1571.76, 267.36], ["TopMetal1", 1571.76, 342.96],
  ["TopMetal1", 1571.76, 418.56], ["TopMetal1", 1571.76, 494.16], ["TopMetal1", 1571.76, 569.76], ["TopMetal1", 1647.36, 40.56], ["TopMetal1", 1647.36, 116.16],
  ["TopMetal1", 1647.36, 191.76], ["TopMetal1", 1647.36, 267.36], ["TopMetal1", 1647.36, 342.96], ["TopMetal1", 1647.36, 418.56], ["TopMetal1", 1647.36, 494.16],
  ["TopMetal1", 1647.36, 569.76], ["TopMetal1", 1722.96, 40.56], ["TopMetal1", 1722.96, 116.16], ["TopMetal1", 1722.96, 191.76], ["TopMetal1", 1722.96, 267.36],
  ["TopMetal1", 1722.96, 342.96], ["TopMetal1", 1722.96, 418.56], ["TopMetal1", 1722.96, 494.16], ["TopMetal1", 1722.96, 569.76], ["TopMetal1", 1798.56, 40.56],
  ["TopMetal1", 1798.56, 116.16], ["TopMetal1", 1798.56, 191.76], ["TopMetal1", 1798.56, 267.36], ["TopMetal1", 1798.56, 342.96], ["TopMetal1", 1798.56, 418.56],
  ["TopMetal1", 1798.56, 494.16], ["TopMetal1", 1798.56, 569.76], ["TopMetal1", 1874.16, 40.56], ["TopMetal1", 1874.16, 116.16], ["TopMetal1", 1874.16, 191.76],
  ["TopMetal1", 1874.16, 267.36], ["TopMetal1", 1874.16, 342.96], ["TopMetal1", 1874.16, 418.56], ["TopMetal1", 1874.16, 494.16], ["TopMetal1", 1874.16, 569.76],
  ["TopMetal1", 1949.76, 40.56], ["TopMetal1", 1949.76, 116.16], ["TopMetal1", 1949.76, 191.76], ["TopMetal1", 1949.76, 267.36], ["TopMetal1", 1949.76, 342.96],
  ["TopMetal1", 1949.76, 418.56], ["TopMetal1", 1949.76, 494.16], ["TopMetal1", 1949.76, 569.76], ["TopMetal1", 2025.36, 40.56], ["TopMetal1", 2025.36, 116.16],
  ["TopMetal1", 2025.36, 191.76], ["TopMetal1", 2025.36, 267.36], ["TopMetal1", 2025.36, 342.96], ["TopMetal1", 2025.36, 418.56], ["TopMetal1", 2025.36, 494.16],
  ["TopMetal1", 2025.36, 569.76], ["TopMetal1", 2100.96, 40.56], ["TopMetal1", 2100.96, 116.16], ["TopMetal1", 2100.96, 191.76], ["TopMetal1", 2100.96, 267.36],
  ["TopMetal1", 2100.96, 342.96], ["TopMetal1", 2100.96, 418.56], ["TopMetal1", 2100.96, 494.16], ["TopMetal1", 2100.96, 569.76], ["TopMetal1", 2176.56, 40.56],
  ["TopMetal1", 2176.56, 116.16], ["TopMetal1", 2176.56, 191.76], ["TopMetal1", 2176.56, 267.36], ["TopMetal1", 2176.56, 342.96], ["TopMetal1", 2176.56, 418.56],
  ["TopMetal1", 2176.56, 494.16], ["TopMetal1", 2176.56, 569.76], ["TopMetal1", 2252.16, 40.56], ["TopMetal1", 2252.16, 116.16], ["TopMetal1", 2252.16, 191.76],
  ["TopMetal1", 2252.16, 267.36], ["TopMetal1", 2252.16, 342.96], ["TopMetal1", 2252.16, 418.56], ["TopMetal1", 2252.16, 494.16], ["TopMetal1", 2252.16, 569.76],
  ["TopMetal1", 2327.76, 40.56], ["TopMetal1", 2327.76, 116.16], ["TopMetal1", 2327.76, 191.76], ["TopMetal1", 2327.76, 267.36], ["TopMetal1", 2327.76, 342.96],
  ["TopMetal1", 2327.76, 418.56], ["TopMetal1", 2327.76, 494.16], ["TopMetal1", 2327.76, 569.76], ["TopMetal1", 2403.36, 40.56], ["TopMetal1", 2403.36, 116.16],
  ["TopMetal1", 2403.36, 191.76], ["TopMetal1", 2403.36, 267.36], ["TopMetal1", 2403.36, 342.96], ["TopMetal1", 2403.36, 418.56], ["TopMetal1", 2403.36, 494.16],
  ["TopMetal1", 2403.36, 569.76], ["TopMetal1", 2478.96, 40.56], ["TopMetal1", 2478.96, 116.16], ["TopMetal1", 2478.96, 191.76], ["TopMetal1", 2478.96, 267.36],
  ["TopMetal1", 2478.96, 342.96], ["TopMetal1", 2478.96, 418.56], ["TopMetal1", 2478.96, 494.16], ["TopMetal1", 2478.96, 569.76],
]
# VSS: u_ringlet0, whose feeds stop 78.36 um from an edge
sources.VSS = [
  ["TopMetal1", 21.96, 78.36], ["TopMetal1", 21.96, 153.96], ["TopMetal1", 21.96, 229.56], ["TopMetal1", 21.96, 305.16], ["TopMetal1", 21.96, 380.76],
  ["TopMetal1", 21.96, 456.36], ["TopMetal1", 21.96, 531.96], ["TopMetal1", 21.96, 607.56], ["TopMetal1", 97.56, 78.36], ["TopMetal1", 97.56, 153.96],
  ["TopMetal1", 97.56, 229.56], ["TopMetal1", 97.56, 305.16], ["TopMetal1", 97.56, 380.76], ["TopMetal1", 97.56, 456.36], ["TopMetal1", 97.56, 531.96],
  ["TopMetal1", 97.56, 607.56], ["TopMetal1", 173.16, 78.36], ["TopMetal1", 173.16, 153.96], ["TopMetal1", 173.16, 229.56], ["TopMetal1", 173.16, 305.16],
  ["TopMetal1", 173.16, 380.76], ["TopMetal1", 173.16, 456.36], ["TopMetal1", 173.16, 531.96], ["TopMetal1", 173.16, 607.56], ["TopMetal1", 248.76, 78.36],
  ["TopMetal1", 248.76, 153.96], ["TopMetal1", 248.76, 229.56], ["TopMetal1", 248.76, 305.16], ["TopMetal1", 248.76, 380.76], ["TopMetal1", 248.76, 456.36],
  ["TopMetal1", 248.76, 531.96], ["TopMetal1", 248.76, 607.56], ["TopMetal1", 324.36, 78.36], ["TopMetal1", 324.36, 153.96], ["TopMetal1", 324.36, 229.56],
  ["TopMetal1", 324.36, 305.16], ["TopMetal1", 324.36, 380.76], ["TopMetal1", 324.36, 456.36], ["TopMetal1", 324.36, 531.96], ["TopMetal1", 324.36, 607.56],
  ["TopMetal1", 399.96, 78.36], ["TopMetal1", 399.96, 153.96], ["TopMetal1", 399.96, 229.56], ["TopMetal1", 399.96, 305.16], ["TopMetal1", 399.96, 380.76],
  ["TopMetal1", 399.96, 456.36], ["TopMetal1", 399.96, 531.96], ["TopMetal1", 399.96, 607.56], ["TopMetal1", 475.56, 78.36], ["TopMetal1", 475.56, 153.96],
  ["TopMetal1", 475.56, 229.56], ["TopMetal1", 475.56, 305.16], ["TopMetal1", 475.56, 380.76], ["TopMetal1", 475.56, 456.36], ["TopMetal1", 475.56, 531.96],
  ["TopMetal1", 475.56, 607.56], ["TopMetal1", 551.16, 78.36], ["TopMetal1", 551.16, 153.96], ["TopMetal1", 551.16, 229.56], ["TopMetal1", 551.16, 305.16],
  ["TopMetal1", 551.16, 380.76], ["TopMetal1", 551.16, 456.36], ["TopMetal1", 551.16, 531.96], ["TopMetal1", 551.16, 607.56], ["TopMetal1", 626.76, 78.36],
  ["TopMetal1", 626.76, 153.96], ["TopMetal1", 626.76, 229.56], ["TopMetal1", 626.76, 305.16], ["TopMetal1", 626.76, 380.76], ["TopMetal1", 626.76, 456.36],
  ["TopMetal1", 626.76, 531.96], ["TopMetal1", 626.76, 607.56], ["TopMetal1", 702.36, 78.36], ["TopMetal1", 702.36, 153.96], ["TopMetal1", 702.36, 229.56],
  ["TopMetal1", 702.36, 305.16], ["TopMetal1", 702.36, 380.76], ["TopMetal1", 702.36, 456.36], ["TopMetal1", 702.36, 531.96], ["TopMetal1", 702.36, 607.56],
  ["TopMetal1", 777.96, 78.36], ["TopMetal1", 777.96, 153.96], ["TopMetal1", 777.96, 229.56], ["TopMetal1", 777.96, 305.16], ["TopMetal1", 777.96, 380.76],
  ["TopMetal1", 777.96, 456.36], ["TopMetal1", 777.96, 531.96], ["TopMetal1", 777.96, 607.56], ["TopMetal1", 853.56, 78.36], ["TopMetal1", 853.56, 153.96],
  ["TopMetal1", 853.56, 229.56], ["TopMetal1", 853.56, 305.16], ["TopMetal1", 853.56, 380.76], ["TopMetal1", 853.56, 456.36], ["TopMetal1", 853.56, 531.96],
  ["TopMetal1", 853.56, 607.56], ["TopMetal1", 929.16, 78.36], ["TopMetal1", 929.16, 153.96], ["TopMetal1", 929.16, 229.56], ["TopMetal1", 929.16, 305.16],
  ["TopMetal1", 929.16, 380.76], ["TopMetal1", 929.16, 456.36], ["TopMetal1", 929.16, 531.96], ["TopMetal1", 929.16, 607.56], ["TopMetal1", 1004.76, 78.36],
  ["TopMetal1", 1004.76, 153.96], ["TopMetal1", 1004.76, 229.56], ["TopMetal1", 1004.76, 305.16], ["TopMetal1", 1004.76, 380.76], ["TopMetal1", 1004.76, 456.36],
  ["TopMetal1", 1004.76, 531.96], ["TopMetal1", 1004.76, 607.56], ["TopMetal1", 1080.36, 78.36], ["TopMetal1", 1080.36, 153.96], ["TopMetal1", 1080.36, 229.56],
  ["TopMetal1", 1080.36, 305.16], ["TopMetal1", 1080.36, 380.76], ["TopMetal1", 1080.36, 456.36], ["TopMetal1", 1080.36, 531.96], ["TopMetal1", 1080.36, 607.56],
  ["TopMetal1", 1155.96, 78.36], ["TopMetal1", 1155.96, 153.96], ["TopMetal1", 1155.96, 229.56], ["TopMetal1", 1155.96, 305.16], ["TopMetal1", 1155.96, 380.76],
  ["TopMetal1", 1155.96, 456.36], ["TopMetal1", 1155.96, 531.96], ["TopMetal1", 1155.96, 607.56], ["TopMetal1", 1231.56, 78.36], ["TopMetal1", 1231.56, 153.96],
  ["TopMetal1", 1231.56, 229.56], ["TopMetal1", 1231.56, 305.16], ["TopMetal1", 1231.56, 380.76], ["TopMetal1", 1231.56, 456.36], ["TopMetal1", 1231.56, 531.96],
  ["TopMetal1", 1231.56, 607.56], ["TopMetal1", 1307.16, 78.36], ["TopMetal1", 1307.16, 153.96], ["TopMetal1", 1307.16, 229.56], ["TopMetal1", 1307.16, 305.16],
  ["TopMetal1", 1307.16, 380.76], ["TopMetal1", 1307.16, 456.36], ["TopMetal1", 1307.16, 531.96], ["TopMetal1", 1307.16, 607.56], ["TopMetal1", 1382.76, 78.36],
  ["TopMetal1", 1382.76, 153.96], ["TopMetal1", 1382.76, 229.56], ["TopMetal1", 1382.76, 305.16], ["TopMetal1", 1382.76, 380.76], ["TopMetal1", 1382.76, 456.36],
  ["TopMetal1", 1382.76, 531.96], ["TopMetal1", 1382.76, 607.56], ["TopMetal1", 1458.36, 78.36], ["TopMetal1", 1458.36, 153.96], ["TopMetal1", 1458.36, 229.56],
  ["TopMetal1", 1458.36, 305.16], ["TopMetal1", 1458.36, 380.76], ["TopMetal1", 1458.36, 456.36], ["TopMetal1", 1458.36, 531.96], ["TopMetal1", 1458.36, 607.56],
  ["TopMetal1", 1533.96, 78.36], ["TopMetal1", 1533.96, 153.96], ["TopMetal1", 1533.96, 229.56], ["TopMetal1", 1533.96, 305.16], ["TopMetal1", 1533.96, 380.76],
  ["TopMetal1", 1533.96, 456.36], ["TopMetal1", 1533.96, 531.96], ["TopMetal1", 1533.96, 607.56], ["TopMetal1", 1609.56, 78.36], ["TopMetal1", 1609.56, 153.96],
  ["TopMetal1", 1609.56, 229.56], ["TopMetal1", 1609.56, 305.16], ["TopMetal1", 1609.56, 380.76], ["TopMetal1", 1609.56, 456.36], ["TopMetal1", 1609.56, 531.96],
  ["TopMetal1", 1609.56, 607.56], ["TopMetal1", 1685.16, 78.36], ["TopMetal1", 1685.16, 153.96], ["TopMetal1", 1685.16, 229.56], ["TopMetal1", 1685.16, 305.16],
  ["TopMetal1", 1685.16, 380.76], ["TopMetal1", 1685.16, 456.36], ["TopMetal1", 1685.16, 531.96], ["TopMetal1", 1685.16, 607.56], ["TopMetal1", 1760.76, 78.36],
  ["TopMetal1", 1760.76, 153.96], ["TopMetal1", 1760.76, 229.56], ["TopMetal1", 1760.76, 305.16], ["TopMetal1", 1760.76, 380.76], ["TopMetal1", 1760.76, 456.36],
  ["TopMetal1", 1760.76, 531.96], ["TopMetal1", 1760.76, 607.56], ["TopMetal1", 1836.36, 78.36], ["TopMetal1", 1836.36, 153.96], ["TopMetal1", 1836.36, 229.56],
  ["TopMetal1", 1836.36, 305.16], ["TopMetal1", 1836.36, 380.76], ["TopMetal1", 1836.36, 456.36], ["TopMetal1", 1836.36, 531.96], ["TopMetal1", 1836.36, 607.56],
  ["TopMetal1", 1911.96, 78.36], ["TopMetal1", 1911.96, 153.96], ["TopMetal1", 1911.96, 229.56], ["TopMetal1", 1911.96, 305.16], ["TopMetal1", 1911.96, 380.76],
  ["TopMetal1", 1911.96, 456.36], ["TopMetal1", 1911.96, 531.96], ["TopMetal1", 1911.96, 607.56], ["TopMetal1", 1987.56, 78.36], ["TopMetal1", 1987.56, 153.96],
  ["TopMetal1", 1987.56, 229.56], ["TopMetal1", 1987.56, 305.16], ["TopMetal1", 1987.56, 380.76], ["TopMetal1", 1987.56, 456.36], ["TopMetal1", 1987.56, 531.96],
  ["TopMetal1", 1987.56, 607.56], ["TopMetal1", 2063.16, 78.36], ["TopMetal1", 2063.16, 153.96], ["TopMetal1", 2063.16, 229.56], ["TopMetal1", 2063.16, 305.16],
  ["TopMetal1", 2063.16, 380.76], ["TopMetal1", 2063.16, 456.36], ["TopMetal1", 2063.16, 531.96], ["TopMetal1", 2063.16, 607.56], ["TopMetal1", 2138.76, 78.36],
  ["TopMetal1", 2138.76, 153.96], ["TopMetal1", 2138.76, 229.56], ["TopMetal1", 2138.76, 305.16], ["TopMetal1", 2138.76, 380.76], ["TopMetal1", 2138.76, 456.36],
  ["TopMetal1", 2138.76, 531.96], ["TopMetal1", 2138.76, 607.56], ["TopMetal1", 2214.36, 78.36], ["TopMetal1", 2214.36, 153.96], ["TopMetal1", 2214.36, 229.56],
  ["TopMetal1", 2214.36, 305.16], ["TopMetal1", 2214.36, 380.76], ["TopMetal1", 2214.36, 456.36], ["TopMetal1", 2214.36, 531.96], ["TopMetal1", 2214.36, 607.56],
  ["TopMetal1", 2289.96, 78.36], ["TopMetal1", 2289.96, 153.96], ["TopMetal1", 2289.96, 229.56], ["TopMetal1", 2289.96, 305.16], ["TopMetal1", 2289.96, 380.76],
  ["TopMetal1", 2289.96, 456.36], ["TopMetal1", 2289.96, 531.96], ["TopMetal1", 2289.96, 607.56], ["TopMetal1", 2365.56, 78.36], ["TopMetal1", 2365.56, 153.96],
  ["TopMetal1", 2365.56, 229.56], ["TopMetal1", 2365.56, 305.16], ["TopMetal1", 2365.56, 380.76], ["TopMetal1", 2365.56, 456.36], ["TopMetal1", 2365.56, 531.96],
  ["TopMetal1", 2365.56, 607.56], ["TopMetal1", 2441.16, 78.36], ["TopMetal1", 2441.16, 153.96], ["TopMetal1", 2441.16, 229.56], ["TopMetal1", 2441.16, 305.16],
  ["TopMetal1", 2441.16, 380.76], ["TopMetal1", 2441.16, 456.36], ["TopMetal1", 2441.16, 531.96], ["TopMetal1", 2441.16, 607.56], ["TopMetal1", 2516.76, 78.36],
  ["TopMetal1", 2516.76, 153.96], ["TopMetal1", 2516.76, 229.56], ["TopMetal1", 2516.76, 305.16], ["TopMetal1", 2516.76, 380.76], ["TopMetal1", 2516.76, 456.36],
  ["TopMetal1", 2516.76, 531.96], ["TopMetal1", 2516.76, 607.56],
]
# END FEED POINTS

# WORKLOAD
# Power comes from the own bench's first run, with receive, transit and add
# traffic, register reads and out-of-service sequences.
workload = "test=traffic,seed=1"
