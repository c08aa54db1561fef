# =============================================================================
# cts.tcl
# Register clock tree, early SRAM taps, repair
# =============================================================================

source flow/corners.tcl
load_stage $::env(FLOW_IN)

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Settings
# =============================================================================

# Clock wires are priced as M5, where the tree's trunks are routed.
set_wire_rc -clock -layer M5

set tree_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer      BUFx24_ASAP7_75t_L
set sram_tap_master  BUFx12_ASAP7_75t_L
set max_skew         40
set max_sink_slew    60

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================

# The tree builder would balance the SRAMs as macros of their own, far from
# the registers. They leave the clock net now and are hung on the finished
# register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} {
    error "cts: [$inst getName] is not clocked from clk"
  }
  $pin disconnect
  lappend sram_pins $pin
}
if {[llength $sram_pins] != 20} {
  error "cts: found [llength $sram_pins] SRAM clock pins, expected 20"
}

# =============================================================================
# Register tree
# =============================================================================

clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -max_skew $max_skew -max_sink_slew $max_sink_slew

# =============================================================================
# Scan order by leaf
# =============================================================================

source flow/scan_reorder.tcl

set chains [scan_chains]
if {[dict size $chains] != 16} {
  error "cts: found [dict size $chains] scan chains, expected 16"
}
set report [open [stage_report cts_scan_chains.rpt] w]
puts $report [format "%-5s %6s %12s" chain flops leaf_changes]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [reorder_chain $chain [dict get $chains $chain]] count changes
  puts $report [format "%-5d %6d %12d" $chain $count $changes]
}
close $report

# =============================================================================
# Tree arrivals
# =============================================================================

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/sram_taps.tcl

set register_mean [mean_clock_arrival clk slow]
set sram_target   [expr {$register_mean - $sram_lead}]
puts "cts: mean register arrival [format %.1f $register_mean] ps, SRAM target [format %.1f $sram_target] ps"

# =============================================================================
# SRAM taps
# =============================================================================

set points [tap_points]
puts "cts: [llength $points] tap points on the tree"

set tap_base 45.0
set tap_cell [[ord::get_db] findMaster $sram_tap_master]
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [pin_center $pin] x y
  set net [lindex [rank_points $points $x $y $sram_target $tap_base $tap_slope] 0]

  set name "sram_tap_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  set tap [odb::dbInst_create $block $tap_cell $name]
  set out [odb::dbNet_create $block "${name}_clk"]
  $out setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $out
  $pin connect $out

  # The tap sits at the SRAM pin, as close as the rows allow, so that the long
  # wire is on its input, where the load is small.
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
}
global_connect
detailed_placement

foreach entry [sram_taps] {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}

write_db [file rootname $::env(FLOW_OUT)]_tree.odb

# =============================================================================
# Constraints against the built tree
# =============================================================================

read_constraints
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# =============================================================================
# Port hold delay
# =============================================================================

# Inputs count from the mean register arrival with no least delay, so every
# register that the tree clocks after the mean misses hold from its port.
# The delay goes in once at the port, ahead of the fanout, where hold repair
# would put a buffer at each pair-buffer load of a fill_data bit.
set hold_target    15.0
set setup_keep     40.0
set chain_master   [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_step     14.0

proc worst_slack {port kind} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}

set chained 0
set chain_cells 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk pclk scan_en}} continue
  set hold [worst_slack $name min]
  if {$hold >= $hold_target} continue
  set setup [worst_slack $name max]
  set delay [expr {min($hold_target - $hold, $setup - $setup_keep)}]
  set stages [expr {int(ceil($delay / $chain_step))}]
  if {$stages < 1} continue

  # The port keeps its net, the loads move to the end of the chain.
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set base "hold_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set previous $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $chain_master "${base}_$stage"]
    set next [odb::dbNet_create $block "${base}_net_$stage"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $next
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set previous $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  incr chained
  incr chain_cells $stages
}
puts "cts: $chain_cells hold buffers on $chained input ports"
global_connect
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Setup, taps and hold
# =============================================================================

repair_timing -setup -setup_margin 0

# Repair resizes tree buffers and loads tree nets, so the taps are tuned
# after it.
tune_taps $sram_lead 8 {estimate_parasitics -placement}
set register_mean [mean_clock_arrival clk slow]

# Fakeram inputs need about 50 ps of hold at every corner. No margin is kept
# here, since every hold buffer counts against the cell budget and routing
# repairs again.
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

report_taps [stage_report cts_sram_taps.rpt] $register_mean

report_clock_skew > [stage_report cts_skew.rpt]
report_worst_slack -max -digits 1 > [stage_report cts_wns.rpt]
report_worst_slack -min -digits 1 >> [stage_report cts_wns.rpt]
report_tns -digits 1 >> [stage_report cts_wns.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > [stage_report cts_paths.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  > [stage_report cts_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [stage_report cts_electrical.rpt]
report_design_area > [stage_report cts_area.rpt]
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end \
    > [stage_report cts_${corner}_ends.rpt]
}

# =============================================================================
# Save
# =============================================================================

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
