# ============================================================================
# thebe_tce.toml
# Sign-off configuration of the Thebe-TCE block
# ============================================================================

include = "signoff/thebe_tce.limits.toml"
design  = "design.json"
patience = 4

[vars]
out = "build/thebe_tce"

[files]
synth = "$out/1_synth.v"
odb   = "$out/6_final.odb"
gds   = "$out/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/thebe_tce_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/thebe_tce_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/thebe_tce_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "an outside pin, synchronized in the BIST controller"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_if.req_q"]
reason = "register request into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.hold_we_q", "u_reg_if.hold_addr_q", "u_reg_if.hold_wdata_q"]
reason = "held from the request capture until the handshake returns to idle, read only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_if.core_ack_q"]
reason = "acknowledge back to the register domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.core_rdata_q"]
reason = "held in core flops while the acknowledge is high, captured on the synchronized acknowledge"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplanning and stitched by location after placement"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
mode     = "func"
