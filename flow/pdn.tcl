# =============================================================================
# pdn.tcl
# Power grid on M1, M2, M5, M8 and M9
# =============================================================================

source flow/load.tcl
load_stage $::env(FLOW_IN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Rails are picked up by thin M5 straps, which hang from M8 straps every
# 10.8 um. The M9 straps are the block's supply pins. Two VDD and VSS pairs of
# M5 straps stand in each gap between reserved M7 stripes, a quarter of the
# stripe pitch either side of its middle, so that the rails are fed every half
# pitch and no via stack lands on a reserved M7 track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] < 2} {
  error "pdn: found [llength $stripes] reserved M7 stripes"
}
set stripe_pitch [expr {([lindex $stripes end 0] - [lindex $stripes 0 0]) / ([llength $stripes] - 1)}]
set gap_middle   [expr {([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2}]
set core_x0      [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_pitch     [expr {$stripe_pitch / 2}]
set m5_offset    [expr {fmod($gap_middle - $stripe_pitch / 4 - 1.06 - $core_x0, $m5_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.000 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 3.5
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -min_width_layers {M3}

# The stacked V6 cuts stand too close at the default pitch, and so do the
# M8 to M9 cuts, so both connections get a wider cut pitch. M6 is drawn no
# taller than 640 nm, so the stacks under the 1.6 um M8 straps keep four
# rows of cuts, and the drop through them is held down by their number.
# The M8 offset keeps the channel straps that pdngen adds between the macro
# row and the block-tag SRAMs 1 um or more from the other net's M8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs' supply pins are M4 stripes across their whole width. M5 straps
# over each macro join them and climb to the M8 straps of the core grid.
# Stacks that would land in a reserved M7 stripe are not made, and the
# failed-via report lists them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# A block-tag SRAM draws two to three times the current of a data SRAM per
# unit area, so its M5 straps are twice as dense.
define_pdn_grid -name block_tag -voltage_domains CORE -macro -cells {fakeram7_128x64} \
  -grid_over_boundary

add_pdn_stripe -grid block_tag -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.0

add_pdn_connect -grid block_tag -layers {M4 M5}
add_pdn_connect -grid block_tag -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen -failed_via_report [stage_report pdn_failed_vias.rpt]

# =============================================================================
# Save
# =============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_OUT)
