# =============================================================================
# round.tcl
# Timing ECO round on a routed database
# =============================================================================

source flow/corners.tcl
source flow/routed_repair.tcl
set ::clock_tree_built 1

set round  $::env(ECO_ROUND)
set output $::env(FLOW_OUT)
set folder [file dirname $output]

# Fillers and decaps come in every flavor, since each must match the
# implant of its neighbours.
set fillers {}
foreach master $filler_masters {
  foreach flavor {R L SL} {
    lappend fillers [regsub {_R$} $master _$flavor]
  }
}
set physical [concat [list $tap_master] $fillers]

# =============================================================================
# Failures before the round
# =============================================================================

# Each mode was timed in a session of its own, since one session holds the
# constraints of one mode only.
foreach path $::env(ECO_BEFORE) {
  set handle [open $path]
  set summary [dict create {*}[read $handle]]
  close $handle
  set before([dict get $summary mode]) $summary
  puts "eco $round: [dict get $summary mode] before the round: $summary"
}

proc failing {mode keys} {
  set count 0
  foreach key $keys {
    incr count [dict get $::before($mode) $key]
  }
  return $count
}

set electrical {slew_violations capacitance_violations fanout_violations}
set checks     [concat setup_failing hold_failing $electrical]
set failures   [expr {[failing func $checks] + [failing shift $checks]}]

# The tool's own limits on the repairs, where a settings file is given
set eco_setup_options {}
set eco_hold_options  {}
if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
  source $::env(ECO_REPAIR_SETTINGS)
}

read_db $::env(FLOW_IN)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# =============================================================================
# Repair
# =============================================================================

if {$failures == 0} {
  puts "eco $round: no endpoint fails and no net breaks a limit, so the round changes nothing"
} else {
  set_dont_use $dont_use_cells

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $folder/round.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/round.spef
  }

  # Read again on the extracted routes, so that the port delays count from
  # the register that sign-off takes
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  set frozen [cell_snapshot]

  # Only sizing, flavor swaps and buffers are allowed, each repair only
  # where its check fails. Pin swaps, cloning and buffer removal would
  # change the frozen logic.
  set fixed_logic {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
  remove_fillers
  global_route -start_incremental
  if {[failing func $electrical] + [failing shift $electrical] > 0} {
    repair_design
  }
  if {[failing func setup_failing] > 0} {
    repair_timing -setup -setup_margin 0 {*}$fixed_logic {*}$eco_setup_options
  }
  if {[failing func hold_failing] > 0} {
    repair_timing -hold -hold_margin 0 {*}$fixed_logic {*}$eco_hold_options
  }

  # Shift hold is repaired with the scan enable held high. Shift setup at
  # 10 ns has never come near failing, so it is only reported.
  if {[failing shift setup_failing] > 0} {
    puts "eco $round: shift setup fails at [failing shift setup_failing] endpoints and is left to the next round"
  }
  if {[failing shift hold_failing] > 0} {
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin 0 {*}$fixed_logic {*}$eco_hold_options
    set_case_analysis 0 [get_ports scan_en]
  }

  set changed [place_repaired $frozen]
  puts "eco $round: [dict size $changed] cells added, resized or moved"
  puts "eco $round: [unroute_changed $changed] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [stage_report eco_${round}_drc.rpt] -verbose 1

  filler_placement $fillers
  global_connect
}

# =============================================================================
# Checks and save
# =============================================================================

check_placement -verbose
check_antennas -report_file [stage_report eco_${round}_antenna.rpt]

write_db $output
write_def $folder/final.def
write_verilog -remove_cells $physical $folder/final.v
