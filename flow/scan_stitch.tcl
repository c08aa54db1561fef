# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# =============================================================================

source flow/load.tcl
load_stage $::env(FLOW_IN)

set block [ord::get_db_block]

# =============================================================================
# Flops by clock
# =============================================================================

# The clock pin's net is followed up through buffers, inverters and clock
# gates to the port that feeds it.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set upstream [$input getNet]
        }
      }
    }
    if {$upstream eq "" || $upstream eq "NULL"} {
      return ""
    }
    set net $upstream
  }
  return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Chain order
# =============================================================================

# Flops are cut by height into bands of equal count, one band a chain. Each
# chain runs east through the lower half of its band and back west through
# the upper half, so it starts and ends near the scan pins on the west edge.
proc snake {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set east [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [lmap member [concat $east $west] { lindex $member 0 }]
}

# A chain must not end on a synchronizer's first stage, whose capture in
# shift would be a crossing. Such a flop trades places with the nearest
# earlier flop that is not one.
proc end_off_synchronizer {chain} {
  set first_stage {(^|[./])first_stage([$\[]|$)}
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![regexp $first_stage [[lindex $chain $k] getName]]} break
  }
  if {$k < 0} {
    error "scan_stitch: every flop of a chain is a synchronizer's first stage"
  }
  if {$k != $last} {
    set keep [lindex $chain $k]
    set chain [lreplace $chain $k $k [lindex $chain $last]]
    set chain [lreplace $chain $last $last $keep]
  }
  return $chain
}

set core_chains 15
set chains {}
set members [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $members]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set next  [expr {($chain + 1) * $count / $core_chains}]
  lappend chains [end_off_synchronizer [snake [lrange $members $first [expr {$next - 1}]]]]
}
lappend chains [end_off_synchronizer [snake [dict get $flops pclk]]]

# =============================================================================
# Stitching
# =============================================================================

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SDFH has QN only, so every stage inverts the shifted data.
set report [open [stage_report scan_chains.rpt] w]
puts $report [format "%-5s %-5s %6s  %-40s %s" chain clock flops first last]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  [$block findBTerm "scan_out\[$chain\]"] connect $previous

  set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
  puts $report [format "%-5d %-5s %6d  %-40s %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

estimate_parasitics -placement
report_worst_slack -max -digits 1 > [stage_report scan_stitch_wns.rpt]

write_db $::env(FLOW_OUT)
