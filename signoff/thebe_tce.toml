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
from   = ["u_reg_if.req_q_reg", "u_reg_if.core_ack_q_reg"]
reason = "register request into the core domain, acknowledge back to the register domain"

[[crossing]]
scheme = "qualified"
from   = ["acc_addr[*]_reg", "acc_wdata[*]_reg", "acc_we_reg"]
reason = "request fields held from the request capture until the handshake returns to idle, read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.core_rdata_q[*]_reg"]
reason = "read data held in core flops while the acknowledge is high, captured on the synchronized acknowledge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[3]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds these write-data bits: CTRL uses bits 0 to 2 and 6 to 4, and the other registers are read-only"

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

# The specification's estimates of each macro's power, added to its Liberty
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.5
