# =============================================================================
# sram_taps.tcl
# Early clock taps of the SRAM clock pins
# =============================================================================

# SRAM clock pins are clocked this much ahead of the mean register arrival.
set sram_lead      60.0

# The tap's input wire from the tap point adds about 0.3 ps a micron. Points
# beyond 160 um are not used, and every micron of tap wire is priced at
# 0.1 ps of miss, because long wires are where estimates and routing part
# most.
set tap_slope      0.3
set tap_reach      160.0
set tap_wire_cost  0.1
set tap_window     5.0
set tap_passes     3

# At most four taps, two SRAM pairs, join one tree net.
set tap_share      4

# A tap whose net's taps delay the net's other loads by more than this, in
# ps, is tuned again. One or two taps on a net add about 8 to 12 ps.
set tap_load_limit 15.0

# Delay of the tap's threshold flavors against its LVT delay. The flavors
# share one footprint and their pins, so a swap needs no new placement or
# routing. Routing moves the SRAMs earlier than the global routes foretell,
# so tuning takes LVT and SLVT only and keeps the slower RVT for the trim on
# the routed wires.
set tap_delays     {R 1.27 L 1.0 SL 0.83}
set tune_flavors   {L SL}
set trim_flavors   {R L SL}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Midway between early and late, as the port budgets count arrivals.
proc mid_arrival {iterm} {
  lassign [clock_arrival [get_pins [$iterm getName /]] slow] early late
  expr {($early + $late) / 2.0}
}

# =============================================================================
# Tap points
# =============================================================================

# Each SRAM clock pin has a tap buffer of its own, sram_tap_*, whose input
# joins a net of the register tree that feeds a tree buffer or clock gate.
# The points of such a net are its driver and those inputs. Leaf nets end on
# registers, which are too late to tap.
proc tap_points {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm clk] getNet]]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|ICG)} $master] || [string match sram_tap_* [$inst getName]]} continue
      if {![string match ICG* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
      lappend sinks $iterm
    }
    if {![llength $sinks]} continue

    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend sinks $driver
    }
    foreach iterm $sinks {
      lassign [pin_center $iterm] x y
      lappend found [list $net $x $y [mid_arrival $iterm] $iterm]
    }
  }
  return $found
}

# The router joins a tap wire to its net near the net's nearest point, so
# each net counts once, by that point: net {distance arrival pin}.
proc nearest_points {points x y} {
  set nearest {}
  foreach point $points {
    lassign $point net point_x point_y arrival pin
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 0]} {
      dict set nearest $net [list $distance $arrival $pin]
    }
  }
  return $nearest
}

# Nets within reach, ranked by how near their arrival plus the tap's delay
# comes to the target, plus the price of the wire.
proc rank_points {points x y target tap_base slope} {
  set ranked {}
  dict for {net point} [nearest_points $points $x $y] {
    lassign $point distance arrival
    if {$distance > $::tap_reach} continue
    set predicted [expr {$arrival + $tap_base + $slope * $distance}]
    lappend ranked [list [expr {abs($predicted - $target) + $::tap_wire_cost * $distance}] $net]
  }
  if {![llength $ranked]} {
    error "sram_taps: no tap point within $::tap_reach um of ($x, $y)"
  }
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

# =============================================================================
# Taps
# =============================================================================

# {tap pin} for every tap in the design.
proc sram_taps {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_tap_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found [list $inst $iterm]
      }
    }
  }
  return $found
}

# Taps on each tree net, leaving out the given one: net count.
proc tap_nets {{except ""}} {
  set count {}
  foreach entry [sram_taps] {
    set tap [lindex $entry 0]
    if {$tap ne $except} {
      dict incr count [[$tap findITerm A] getNet]
    }
  }
  return $count
}

proc move_tap {tap net} {
  set input [$tap findITerm A]
  if {$net eq [$input getNet]} return
  set cell [get_cells [$tap getName]]
  unset_dont_touch $cell
  $input disconnect
  $input connect $net
  set_dont_touch $cell
}

# =============================================================================
# Delay that taps add to the tree
# =============================================================================

# A tap's wire loads its tree net and delays every register under the net's
# other loads. Taps share nets and each adds to the others' load, so the
# delay is measured against the tree with every tap off it: {pin arrival}
# for each load of a tree net.
proc bare_arrivals {refresh} {
  set block [ord::get_db_block]
  set spare [odb::dbNet_create $block sram_tap_bare]
  set nets {}
  foreach entry [sram_taps] {
    set tap [lindex $entry 0]
    lappend nets $tap [[$tap findITerm A] getNet]
    move_tap $tap $spare
  }
  uplevel #0 $refresh
  set bare {}
  foreach point [tap_points] {
    set pin [lindex $point 4]
    if {[$pin isInputSignal]} {
      dict set bare [$pin getName /] [lindex $point 3]
    }
  }
  foreach {tap net} $nets {
    move_tap $tap $net
  }
  odb::dbNet_destroy $spare
  uplevel #0 $refresh
  return $bare
}

# The most that the taps on a net delay its other loads against the bare
# tree, in ps.
proc net_load {net} {
  set load 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sram_tap_* [[$iterm getInst] getName]]} continue
    set name [$iterm getName /]
    if {[dict exists $::tap_bare $name]} {
      set load [expr {max($load, [mid_arrival $iterm] - [dict get $::tap_bare $name])}]
    }
  }
  return $load
}

proc set_tap_master {tap master} {
  if {$master eq [$tap getMaster]} return
  set cell [get_cells [$tap getName]]
  unset_dont_touch $cell
  $tap swapMaster $master
  set_dont_touch $cell
}

# The tap's flavors as {master delay}, the delay scaled to the present one.
proc tap_flavors {tap flavors} {
  if {![regexp {^(.*_)(R|L|SL)$} [[$tap getMaster] getName] -> stem present]} {
    return [list [$tap getMaster] 1.0]
  }
  set found {}
  foreach flavor $flavors {
    set master [[ord::get_db] findMaster $stem$flavor]
    if {$master ne "NULL"} {
      lappend found $master [expr {[dict get $::tap_delays $flavor] / [dict get $::tap_delays $present]}]
    }
  }
  return $found
}

# Measures the tap on its present net and moves it to the flavor whose delay
# lands nearest the target, if that is measured nearer. Returns the miss.
proc fit_flavor {tap pin target flavors} {
  set input [$tap findITerm A]
  set arrival [mid_arrival $pin]
  set delay [expr {$arrival - [mid_arrival $input]}]
  set miss [expr {abs($arrival - $target)}]
  set present [$tap getMaster]
  set best $present
  set best_miss $miss
  foreach {master scale} [tap_flavors $tap $flavors] {
    set predicted [expr {abs($arrival + $delay * ($scale - 1.0) - $target)}]
    if {$predicted < $best_miss - 1.0} {
      set best $master
      set best_miss $predicted
    }
  }
  if {$best eq $present} {
    return $miss
  }
  set_tap_master $tap $best
  set measured [expr {abs([mid_arrival $pin] - $target)}]
  if {$measured < $miss} {
    return $measured
  }
  set_tap_master $tap $present
  return $miss
}

# =============================================================================
# Tuning
# =============================================================================

# One tap at a time, with the others in place. The model, calibrated on the
# tap's present net, only ranks nets and flavors. Up to tries nets are
# measured, the first that lands within the window ends the search, and the
# tap keeps the measured choice of least cost: the miss, the wire price and
# the delay that the taps on its net add to the net's other loads, which the
# registers under them take too.
proc tune_tap {tap pin target points tries refresh} {
  set input [$tap findITerm A]
  lassign [pin_center $pin] x y
  set nearest [nearest_points $points $x $y]
  set shared [tap_nets $tap]

  set net [$input getNet]
  set distance $::tap_reach
  set base [expr {[mid_arrival $pin] - [mid_arrival $input]}]
  if {[dict exists $nearest $net]} {
    lassign [dict get $nearest $net] distance point_arrival
    set base [expr {[mid_arrival $pin] - $point_arrival - $::tap_slope * $distance}]
  }
  set scales [tap_flavors $tap $::tune_flavors]
  set miss [fit_flavor $tap $pin $target $::tune_flavors]

  # A net over its share is kept only where no other net can be had.
  set load [net_load $net]
  set score [expr {$miss + $::tap_wire_cost * $distance + $load}]
  if {[dict exists $shared $net] && [dict get $shared $net] >= $::tap_share} {
    set score 1e9
  } elseif {$miss <= $::tap_window && $load <= $::tap_load_limit} {
    return
  }
  set best [list $score $net [$tap getMaster]]

  # Each net once, with its best predicted flavor.
  set ranked {}
  dict for {candidate point} $nearest {
    lassign $point distance arrival
    if {$distance > $::tap_reach || $candidate eq $net} continue
    if {[dict exists $shared $candidate] && [dict get $shared $candidate] >= $::tap_share} continue
    foreach {master scale} $scales {
      set predicted [expr {$arrival + $base * $scale + $::tap_slope * $distance}]
      lappend ranked [list [expr {abs($predicted - $target) + $::tap_wire_cost * $distance}] $candidate $master]
    }
  }
  set tried {}
  foreach choice [lsort -real -index 0 $ranked] {
    lassign $choice predicted candidate master
    if {$candidate in $tried} continue
    if {[llength $tried] >= $tries || $predicted >= [lindex $best 0]} break
    lappend tried $candidate

    set_tap_master $tap $master
    move_tap $tap $candidate
    uplevel #0 $refresh
    set miss [fit_flavor $tap $pin $target $::tune_flavors]
    set distance [lindex [dict get $nearest $candidate] 0]
    set load [net_load $candidate]
    set score [expr {$miss + $::tap_wire_cost * $distance + $load}]
    if {$score < [lindex $best 0]} {
      set best [list $score $candidate [$tap getMaster]]
    }
    if {$miss <= $::tap_window && $load <= $::tap_load_limit} break
  }

  lassign $best score net master
  if {$net ne [$input getNet] || $master ne [$tap getMaster]} {
    set_tap_master $tap $master
    move_tap $tap $net
    uplevel #0 $refresh
  }
}

# Taps share tree nets and move each other's arrivals, so each pass takes
# up every tap left outside the window, on a crowded net or on a net that
# its taps delay by more than the load limit. The register mean is measured
# again for each pass, since taps on upper nets shift it.
proc tune_taps {lead tries refresh} {
  set ::tap_bare [bare_arrivals $refresh]
  for {set pass 1} {1} {incr pass} {
    uplevel #0 $refresh
    set target [expr {[mean_clock_arrival clk slow] - $lead}]
    set shared [tap_nets]
    set outside {}
    foreach entry [sram_taps] {
      lassign $entry tap pin
      set net [[$tap findITerm A] getNet]
      if {abs([mid_arrival $pin] - $target) > $::tap_window
          || [dict get $shared $net] > $::tap_share
          || [net_load $net] > $::tap_load_limit} {
        lappend outside $entry
      }
    }
    if {![llength $outside] || $pass > $::tap_passes} break

    set points [tap_points]
    foreach entry $outside {
      tune_tap {*}$entry $target $points $tries $refresh
    }
  }
  puts "sram_taps: [llength $outside] taps off the target or crowded after [expr {$pass - 1}] passes"
  return [llength $outside]
}

# After detailed routing, on extracted parasitics, each tap takes the flavor
# that brings it nearest the target.
proc trim_taps {target} {
  set misses 0
  foreach entry [sram_taps] {
    lassign $entry tap pin
    if {[fit_flavor $tap $pin $target $::trim_flavors] > $::tap_window} {
      incr misses
    }
  }
  puts "sram_taps: $misses taps over $::tap_window ps off the target after the trim"
  return $misses
}

# One line a tap: its tree net, flavor, arrival, lead over the register
# mean and the delay that the taps on its net add to the net's other loads,
# where the bare tree was measured with the same parasitics.
proc report_taps {file register_mean} {
  set report [open $file w]
  puts $report [format "%-36s %-28s %-22s %9s %9s %9s" sram tap_net tap_cell arrival lead net_delay]
  foreach entry [sram_taps] {
    lassign $entry tap pin
    set arrival [mid_arrival $pin]
    set net [[$tap findITerm A] getNet]
    set load -
    if {[info exists ::tap_bare]} {
      set load [format %.1f [net_load $net]]
    }
    puts $report [format "%-36s %-28s %-22s %9.1f %9.1f %9s" [[$pin getInst] getName] \
      [$net getName] [[$tap getMaster] getName] $arrival \
      [expr {$register_mean - $arrival}] $load]
  }
  close $report
}
