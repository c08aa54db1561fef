# =============================================================================
# load.tcl
# Timing views and wire values for every stage
# =============================================================================

source flow/platform.tcl
set_thread_count 8

foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}

proc load_stage {database} {
  global platform_dir
  read_db $database
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl

  # Layout leaves scan_en free, so that it gets a buffer tree and the shift
  # paths get hold repair. Sign-off holds it in each mode.
  unset_case_analysis [get_ports scan_en]
}

# The stage's reports go beside its database.
proc stage_report {name} {
  file mkdir $::env(FLOW_REPORTS)
  return [file join $::env(FLOW_REPORTS) $name]
}
