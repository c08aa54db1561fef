# =============================================================================
# tagcache_1g.toml
# Sign-off configuration of the tag cache at 1.0 GHz
# =============================================================================

include = ["signoff/tagcache_1g.limits.toml", "signoff/tagcache_common.toml"]

[files]
synth = "build/flow/synth/tagcache.v"
def   = "build/eco/e01/final.def"
gds   = "build/eco/e01/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { clk_period_ps = "1000.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Power
# =============================================================================

# The bench's clock period follows the mode signed off.
[power]
workload = "test=workload +period_ns=1.0"

# =============================================================================
# Frozen design
# =============================================================================

# The revision is closed by timing ECO rounds on the routed 960 MHz layout.
# Macros and supply wiring below M8 are held by the own check eco-frozen,
# since signal routes share M1 to M7 with the grid.
[frozen]
start  = "build/backend/final.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "timing ECO on the frozen 960 MHz layout: sizing, flavor swaps, buffers and local moves only"

# =============================================================================
# Own checks
# =============================================================================

# eco_frozen.py counts the logic instances added, removed, resized or moved
# against 3% of the frozen ones. Fillers, decaps and taps are left out of
# both figures, because the round places the fill again.
[[fault]]
name    = "eco_moved_macro"
build   = "python3 tests/faults/eco_damage.py macro build/eco/e01/final.def"
command = "python3 checks/eco_frozen.py build/backend/final.def build/eco/e01/final.def"
says    = "eco_frozen: FAIL, macro"
needs   = ["build/backend/final.def", "build/eco/e01/final.def"]

[[fault]]
name    = "eco_too_many_changes"
build   = "python3 tests/faults/eco_damage.py flavors build/eco/e01/final.def"
command = "python3 checks/eco_frozen.py build/backend/final.def build/eco/e01/final.def"
says    = "over 3.0%"
needs   = ["build/backend/final.def", "build/eco/e01/final.def"]
