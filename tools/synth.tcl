# =============================================================================
# synth.tcl
# Synthesis of the tag cache at the slow corner
# =============================================================================

# Arguments: output folder, SDC, then the RTL files.
set out_dir  [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top tagcache

source flow/platform.tcl
file mkdir $out_dir
set_thread_count 8

# =============================================================================
# Libraries
# =============================================================================

foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$sram_lefs

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# =============================================================================
# Design rules
# =============================================================================

# Registers stay one to one with the RTL, never inverted and never merged, so
# that sign-off's register checks and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A run for the cell count by unit keeps these modules apart. Its netlist is
# for the count only.
if {[info exists ::env(SYNTH_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Build and reports
# =============================================================================

synthesize -stages $out_dir/stages

report_results            > $out_dir/results.rpt
report_cell_usage         > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns                > $out_dir/wns.rpt
report_tns                > $out_dir/tns.rpt

write_netlist $out_dir/tagcache.v
