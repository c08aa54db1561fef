# =============================================================================
# measure.tcl
# Extracted timing of one mode for an ECO round
# =============================================================================

source flow/corners.tcl
set ::clock_tree_built 1

set mode   $::env(ECO_MODE)
set prefix $::env(ECO_REPORT)
file mkdir [file dirname $prefix]

read_db $::env(FLOW_IN)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# =============================================================================
# Parasitics
# =============================================================================

# One set of extraction rules serves both corners, and each corner reads the
# file for itself, since a single read left fast-corner hold a few ps off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $prefix.spef
foreach corner {slow fast} {
  read_spef -corner $corner $prefix.spef
}

# The constraints are read again on the extracted routes, so that the port
# delays count from the register that sign-off takes.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Reports
# =============================================================================

# Setup is judged at the slow corner and hold at the fast one.
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 -format end \
  > $prefix.setup_failing.rpt
report_checks -path_delay min -scenes fast -slack_max 0 -group_path_count 100000 -format end \
  > $prefix.hold_failing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > $prefix.setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $prefix.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# Slacks of the endpoint rows of a report in the end format: name, cell,
# required, arrival and slack.
proc endpoint_slacks {report} {
  set slacks {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\S+(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $handle
  return $slacks
}

set summary [open $prefix.summary w]
puts $summary "mode $mode"
puts $summary "period_ps [get_property [get_clocks clk] period]"
foreach {check side corner} {setup max slow hold min fast} {
  report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end > $prefix.${check}_worst.rpt
  set worst [tcl::mathfunc::min {*}[endpoint_slacks $prefix.${check}_worst.rpt]]
  set slacks [endpoint_slacks $prefix.${check}_failing.rpt]
  set total 0.0
  foreach slack $slacks {
    set total [expr {$total + $slack}]
  }
  puts $summary "${check}_wns_ps [format %.2f $worst]"
  puts $summary "${check}_tns_ps [format %.2f $total]"
  puts $summary "${check}_failing [llength $slacks]"
}
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "fanout_violations [sta::max_fanout_violation_count]"
close $summary

puts [read [open $prefix.summary]]
