# =============================================================================
# global_place.tcl
# Timing-driven global placement
# =============================================================================

source flow/load.tcl
load_stage $::env(FLOW_IN)

set_dont_use $dont_use_cells

# The bands are less than half full, so a target density of 0.6 keeps the
# logic near its SRAMs and pins without piling it up.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1       > [stage_report global_place_wns.rpt]
report_tns -digits 1                    >> [stage_report global_place_wns.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > [stage_report global_place_paths.rpt]

write_db $::env(FLOW_OUT)
