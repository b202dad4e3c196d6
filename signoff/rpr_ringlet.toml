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
