# =============================================================================
# corners.tcl
# Slow and fast views for the stages after placement
# =============================================================================

source flow/platform.tcl
set_thread_count 4

# Setup is repaired at the slow corner and hold at both, so both views are
# loaded from the clock tree on. The SRAMs' typical view serves each corner.
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $sram_libs] {
  read_liberty -corner fast $lib
}

proc load_stage {database} {
  global platform_dir
  read_db $database
  read_constraints
  source $platform_dir/setRC.tcl
}

# The SDC is read again once the tree stands, so that the port budgets count
# from the mean register arrival. scan_en stays free, as in placement, so
# that shift paths are repaired for hold too.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc stage_report {name} {
  file mkdir $::env(FLOW_REPORTS)
  return [file join $::env(FLOW_REPORTS) $name]
}

# Early and late clock arrival of a pin at one corner, from the timer's own
# report, since the pin properties mix data and clock arrivals.
proc clock_arrival {pin {corner slow}} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "clock_arrival: no rising clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}
