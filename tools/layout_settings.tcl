# =============================================================================
# layout_settings.tcl
# laypnr's own settings for the placement repairs
# =============================================================================

# The core is about half full, so setup repair may pay for period with area
# well past laypnr's default price of 1.2% of area for 1% of the period.
set_opt_config -area_per_period 20
