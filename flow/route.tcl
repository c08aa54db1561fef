# =============================================================================
# route.tcl
# Global route, repair on routed estimates, detailed route
# =============================================================================

source flow/corners.tcl
source flow/routed_repair.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN)

set_dont_use $dont_use_cells

set block [ord::get_db_block]

# =============================================================================
# Layers
# =============================================================================

# M1 is left to cell pins and rails, M8 and M9 to the grid.
set_routing_layers -signal M2-M7 -clock M2-M7

# The top's M7 stripes, one in each 19.2 um column of the die, must still be
# blocked, or the router takes them.
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set columns [expr {round($die_width / 19.2)}]
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr reserved
  }
}
if {$reserved != $columns} {
  error "route: found $reserved reserved M7 stripes, expected $columns"
}
puts "route: $reserved reserved M7 stripes"

# =============================================================================
# Global route
# =============================================================================

# A route that ends with overflow stops the run here, before detailed
# routing starts on it.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [stage_report route_congestion.rpt] \
  -guide_file [file rootname $::env(FLOW_OUT)].guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > [stage_report global_route_wns.rpt]
report_worst_slack -min -digits 1 >> [stage_report global_route_wns.rpt]
report_tns -digits 1 >> [stage_report global_route_wns.rpt]

# =============================================================================
# Repair on routed estimates
# =============================================================================

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental

# =============================================================================
# SRAM taps
# =============================================================================

# Placement estimates price the long tap wires higher than routing does, and
# the SRAMs came out about 20 ps earlier than meant, so the taps are chosen
# again on the global routes. This comes after setup repair, which resizes
# tree buffers, and ahead of hold repair, which then mends what the moved
# taps change.
source flow/sram_taps.tcl

global_route -start_incremental
tune_taps $sram_lead 8 {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set register_mean [mean_clock_arrival clk slow]
repair_timing -hold -hold_margin 5

# =============================================================================
# Port buffers
# =============================================================================

# A port that switches must meet a buffer, an inverter or a register first.
# Repair may have taken a port's buffer out, so a port that meets logic gets
# one now: an input drives it, an output is driven by it, and the port keeps
# its net.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $name in {clk pclk scan_en} || [$net getSigType] in {POWER GROUND}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|SDFH)} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {!$logic} continue

  set base "port_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set cell [odb::dbInst_create $block $buffer_master "${base}_buffer"]
  set inner [odb::dbNet_create $block "${base}_inner"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $inner
  } else {
    [$cell findITerm A] connect $inner
    [$cell findITerm Y] connect $net
  }
  foreach supply {VDD VSS} {
    [$cell findITerm $supply] connect [$block findNet $supply]
  }
  set box [$bterm getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  lappend buffered $name
}
puts "route: buffers put on [llength $buffered] bare ports: [lrange $buffered 0 9]"

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_taps [stage_report route_sram_taps.rpt] $register_mean

# =============================================================================
# Reports and save
# =============================================================================

report_worst_slack -max -digits 1 > [stage_report global_route_repaired_wns.rpt]
report_worst_slack -min -digits 1 >> [stage_report global_route_repaired_wns.rpt]
report_tns -digits 1 >> [stage_report global_route_repaired_wns.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > [stage_report global_route_paths.rpt]

write_db [file rootname $::env(FLOW_OUT)]_global.odb

# =============================================================================
# Fillers
# =============================================================================

# Fillers and decaps go in before detailed routing, because the decaps' M1
# shapes could otherwise sit too close to pin patches that the router made.
# Each filler must match the implant of its neighbours, so every flavor's
# copy of the platform's list is offered.
set fillers {}
foreach master $filler_masters {
  foreach flavor {R L SL} {
    lappend fillers [regsub {_R$} $master _$flavor]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================

# ASAP7's technology LEF has no antenna rules, so the router's own cure is
# all that runs.
detailed_route -output_drc [stage_report route_drc.rpt] -verbose 1

# =============================================================================
# SRAM tap trim
# =============================================================================

# The global routes still price the tap paths apart from extraction by up
# to 20 ps, most of it toward a late SRAM clock. A flavor swap keeps every
# wire, so the taps are trimmed on the extracted routes.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set register_mean [mean_clock_arrival clk slow]
# The bare tree was measured on the global routes, so the trimmed report
# gives no delay of the taps on their nets.
unset ::tap_bare
trim_taps [expr {$register_mean - $sram_lead}]
report_taps [stage_report route_trimmed_taps.rpt] $register_mean
write_db [file rootname $::env(FLOW_OUT)]_detailed.odb

# =============================================================================
# Hold on the extracted routes
# =============================================================================

# Global routes price some branches of the tree up to 20 ps apart from
# extraction at the fast corner, so a path between two branches can lose
# that much of the hold that was repaired on them. Hold is repaired again
# here on the extracted routes, which read within a ps of sign-off, with
# the margin that the chip is promised.
set eco_hold_options {}
if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
  source $::env(ECO_REPAIR_SETTINGS)
}
set routed_hold_margin 12.0

# The constraints were read before routing, and their port delays count
# from the register then nearest the mean arrival. They are read again on
# the extracted routes, so that the ports count from the register that
# sign-off takes.
read_constraints
report_worst_slack -min -digits 1 > [stage_report route_extracted_wns.rpt]
set snapshot [cell_snapshot]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  {*}$eco_hold_options
set changed [place_repaired $snapshot]
puts "route: hold on the extracted routes changed [dict size $changed] cells and [unroute_changed $changed] nets"
global_route -end_incremental
detailed_route -output_drc [stage_report route_hold_drc.rpt] -verbose 1

filler_placement $fillers
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -min -digits 1 >> [stage_report route_extracted_wns.rpt]

# =============================================================================
# Save
# =============================================================================

write_db $::env(FLOW_OUT)
