# =============================================================================
# tagcache_common.toml
# Entries shared by both revisions of the tag cache
# =============================================================================

design = "design.json"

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
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "the byte offset inside a 64-byte tag block selects nothing"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "pready is a flop that can only rise in the access phase, so the slave needs only psel"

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
