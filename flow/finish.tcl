# =============================================================================
# finish.tcl
# Final checks, views and reports of the routed layout
# =============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN)

set final [file join [file dirname $::env(FLOW_OUT)] final]

# =============================================================================
# Checks
# =============================================================================

check_placement -verbose
detailed_route -check_only -output_drc [stage_report final_drc.rpt]
check_antennas -report_file [stage_report final_antenna.rpt]

# =============================================================================
# Views
# =============================================================================

# Extraction drops the router's patches, so the database and DEF are written
# first.
write_db $::env(FLOW_OUT)
write_def $final.def

# The netlist for simulation and equivalence leaves out fillers, decaps and
# taps of every flavor, which have no logic.
set physical [list $tap_master]
foreach master $filler_masters {
  foreach flavor {R L SL} {
    lappend physical [regsub {_R$} $master _$flavor]
  }
}
write_verilog -remove_cells $physical $final.v

# =============================================================================
# Reports
# =============================================================================

# The constraints are read again on the extracted routes, so that the port
# delays count from the register that sign-off takes.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints

report_worst_slack -max -digits 1 > [stage_report final_wns.rpt]
report_worst_slack -min -digits 1 >> [stage_report final_wns.rpt]
report_tns -digits 1 >> [stage_report final_wns.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > [stage_report final_paths.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  > [stage_report final_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [stage_report final_electrical.rpt]
report_clock_skew > [stage_report final_skew.rpt]
report_design_area > [stage_report final_area.rpt]
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end \
    > [stage_report final_${corner}_ends.rpt]
}
