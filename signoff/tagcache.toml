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

# =============================================================================
# Faults
# =============================================================================

# Each own check, and each CI step of the placement flow, is seen to fail on
# a fault planted in a copy. A command that is a make target runs on the
# copied build, so every stage file that make looks at is listed under needs.

[[fault]]
name    = "macro_turned"
build   = "python3 tests/faults/plant.py macro_turned"
command = "make check-floorplan"
says    = "FAIL  macro_orientation"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/flow/6_placed.def"]

[[fault]]
name    = "pin_wrong_side"
build   = "python3 tests/faults/plant.py pin_wrong_side"
command = "make check-floorplan"
says    = "FAIL  pin_sides"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/flow/6_placed.def"]

[[fault]]
name    = "cell_in_keepout"
build   = "python3 tests/faults/plant.py cell_in_keepout"
command = "make check-floorplan"
says    = "FAIL  keepout_row"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/flow/6_placed.def"]

[[fault]]
name    = "outline_underfilled"
build   = "python3 tests/faults/plant.py outline_underfilled"
command = "make check-floorplan"
says    = "FAIL  utilization_start"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/flow/6_placed.def"]

[[fault]]
name    = "btag_over_core_edge"
patch   = "tests/faults/btag_over_core_edge.patch"
command = "make place"
says    = "build/flow/1_floorplan.odb] Error"
needs   = ["build/flow/synth/tagcache.v"]

[[fault]]
name    = "flop_supply_open"
patch   = "tests/faults/flop_supply_open.patch"
command = "make place"
says    = "supply pins off their nets"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb"]

[[fault]]
name    = "m7_wire_in_stripe"
build   = "python3 tests/faults/plant.py m7_wire_in_stripe"
command = "make m7-stripes"
says    = "wires or vias in the reserved stripes"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/backend/7_cts.odb", "build/backend/8_route.odb",
           "build/backend/9_final.odb", "build/backend/final.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py scan_chain_cut"
command = "make scan-shift"
says    = "broken, the pattern never comes out"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/backend/7_cts.odb", "build/backend/8_route.odb",
           "build/backend/9_final.odb", "build/backend/final.v"]

[[fault]]
name    = "scan_flops_swapped"
build   = "python3 tests/faults/plant.py scan_flops_swapped"
command = "make scan-shift"
says    = "scan_shift: FAIL, the chains hold"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/backend/7_cts.odb", "build/backend/8_route.odb",
           "build/backend/9_final.odb", "build/backend/final.v"]

[[fault]]
name    = "slvt_everywhere"
build   = "python3 tests/faults/plant.py slvt_everywhere"
command = "make vt-share"
says    = "vt_share: FAIL, SLVT share"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/backend/7_cts.odb", "build/backend/8_route.odb",
           "build/backend/9_final.odb", "build/backend/final.v"]

[[fault]]
name    = "sram_tap_at_root"
build   = "make -s -f Makefile -f tests/faults/faults.mk plant-database FAULT_SCRIPT=tests/faults/sram_tap_at_root.tcl"
command = "make clock-tree"
says    = "outside 40 to 80"
needs   = ["build/flow/synth/tagcache.v", "build/flow/1_floorplan.odb", "build/flow/2_pdn.odb",
           "build/flow/3_scan_swap.odb", "build/flow/4_global_place.odb", "build/flow/5_scan_stitch.odb",
           "build/flow/6_placed.odb", "build/backend/7_cts.odb", "build/backend/8_route.odb",
           "build/backend/9_final.odb", "build/backend/final.def"]

[[fault]]
name    = "link_up_reset"
patch   = "tests/faults/link_up_reset.patch"
command = "make reset_check"
says    = "dram_link_up unknown"

[[fault]]
name    = "cells_over_hold"
patch   = "tests/faults/cells_over_hold.patch"
command = "python3 checks/spec_figures.py tests/cases/spec_figures/within_bounds.json"
says    = "spec_figures: FAIL logic_cells"

# CI's early run holds the constraints of the placed layout, so these two
# rebuild the placement in the copy with the patched constraints.
[[fault]]
name    = "pslverr_unconstrained"
patch   = "tests/faults/pslverr_unconstrained.patch"
command = "make early"
says    = "FAIL  constrained"

[[fault]]
name    = "scan_enable_misspelt"
patch   = "tests/faults/scan_enable_misspelt.patch"
command = "make early"
says    = "FAIL  sdc"
