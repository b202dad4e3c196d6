include = "signoff/rpr_mac.limits.toml"
design = "designs/rpr_mac.json"
patience = 3

[files]
synth = "build/rpr_mac/synth.v"
def = "build/rpr_mac/final.def"
gds = "build/rpr_mac/final.gds"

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
from = ["*.request_q", "*.ack_q", "*.loaded_q", "*.tx_ready_q", "*.tx_gate_want_q"]
reason = "toggle handshakes of configuration load and status snapshot, and the clock gate enables"

[[crossing]]
scheme = "qualified"
from = ["*.hold_q*", "*.held_q*", "*.copy_q*"]
reason = "configuration and status words, held still from the request toggle until its answer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
