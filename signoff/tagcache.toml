# =============================================================================
# tagcache.toml
# Sign-off configuration of the tag cache at 960 MHz
# =============================================================================

include = "signoff/tagcache.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/tagcache.v"
def   = "build/backend/final.def"
gds   = "build/backend/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

# The kit's model of the 256x128 ORs written data into the row and that of the
# 128x64 is an empty stub, so both use the project's models.
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous to every clock and enter two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_crossing.request*", "u_csr.u_crossing.acknowledge*"]
reason = "four-phase handshake of one APB access between pclk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_crossing.held_*", "u_csr.u_crossing.response_*"]
reason = "access words held stable while the handshake request or acknowledge is up"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=workload"
