# =============================================================================
# tagcache.toml
# Sign-off configuration of the tag cache at 960 MHz
# =============================================================================

include = ["signoff/tagcache.limits.toml", "signoff/tagcache_common.toml"]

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
# Power
# =============================================================================

[power]
workload = "test=workload"

# =============================================================================
# Frozen outline
# =============================================================================

# The outline was frozen at RTL freeze, 397.98 x 180.90 um.
[[goal]]
figure = "die_area_um2"
min = 71994.0
max = 71995.2

[[goal]]
figure = "core_area_um2"
min = 70285.0
max = 70286.2
