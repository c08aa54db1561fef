# =============================================================================
# detail_place.tcl
# Design repair, legal placement and placed views
# =============================================================================

source flow/load.tcl
load_stage $::env(FLOW_IN)

set_dont_use $dont_use_cells

# The layout tool's own settings for the repairs, where the build names any
if {[info exists ::env(LAYOUT_REPAIR_SETTINGS)] && $::env(LAYOUT_REPAIR_SETTINGS) ne ""} {
  source $::env(LAYOUT_REPAIR_SETTINGS)
}

# =============================================================================
# Repair and legalization
# =============================================================================

# Slew, load and fanout repair also builds the buffer tree of scan_en, which
# reaches every flop and clock gate.
estimate_parasitics -placement
# The margins leave room for the slew that legalization and mirroring add.
repair_design -slew_margin 10 -cap_margin 10

detailed_placement

# Setup repair under ideal clocks, before the tree, so that the placed
# database shows what the netlist can reach.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1 > [stage_report placed_wns.rpt]
report_worst_slack -min -digits 1 >> [stage_report placed_wns.rpt]
report_tns -digits 1 >> [stage_report placed_wns.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > [stage_report placed_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [stage_report placed_electrical.rpt]
report_design_area > [stage_report placed_area.rpt]

# =============================================================================
# Supply pins
# =============================================================================

# The placed database goes to CI's checks, none of which traces supplies, and
# its DEF joins every supply pin by name. So a pin off its net stops the
# stage here.
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "detail_place: [llength $loose] supply pins off their nets, such as [lindex $loose 0]"
}

# =============================================================================
# Save
# =============================================================================

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
