# =============================================================================
# eco_settings.tcl
# laypnr's own limits for the repairs of an ECO round
# =============================================================================

# The frozen database keeps the placement's price of area for period, which
# lets setup repair resize thousands of cells off the failing paths. A round
# takes the steps that change a few cells at a time, moves no cell along
# other paths and leaves the clock tree and the logic's form alone.
set eco_setup_options {-few_cells -skip_cell_moves -skip_last_gasp -skip_remap -skip_size_down}

# Hold repair pads only the ends that miss, not those that meet narrowly.
set eco_hold_options {-hold_missed_only -skip_size_down}
