# =============================================================================
# sram_taps.tcl
# Early clock taps of the SRAM clock pins
# =============================================================================

# SRAM clock pins are clocked this much ahead of the mean register arrival.
set sram_lead    60.0

# The tap's input wire from the tap point adds about 0.3 ps a micron until a
# tap's own slope is measured. Points beyond 160 um are not used.
set tap_slope    0.3
set tap_reach    160.0
set tap_window   10.0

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

# Each SRAM clock pin has a tap buffer of its own, sram_tap_*, whose input
# joins the register tree at the input of a tree buffer or clock gate. Leaf
# nets end on registers, which are too late to tap.
proc tap_points {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm clk] getNet]]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|ICG)} $master] || [string match sram_tap_* [$inst getName]]} continue
      if {![string match ICG* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
      lassign [pin_center $iterm] x y
      lappend found [list $net $x $y [mid_arrival $iterm]]
    }
  }
  return $found
}

# Tap points ranked by how near their arrival plus the tap's delay comes to
# the target, with 0.1 ps a micron against long wires, because that is where
# estimates and routing part most.
proc rank_points {points x y target tap_base slope} {
  set ranked {}
  foreach point $points {
    lassign $point net point_x point_y arrival
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance > $::tap_reach} continue
    set predicted [expr {$arrival + $tap_base + $slope * $distance}]
    lappend ranked [list [expr {abs($predicted - $target) + 0.1 * $distance}] $net]
  }
  if {![llength $ranked]} {
    error "sram_taps: no tap point within $::tap_reach um of ($x, $y)"
  }
  set nets {}
  foreach entry [lsort -real -index 0 $ranked] {
    if {[lindex $entry 1] ni $nets} {
      lappend nets [lindex $entry 1]
    }
  }
  return $nets
}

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

proc move_tap {tap net} {
  set input [$tap findITerm A]
  if {$net eq [$input getNet]} return
  set cell [get_cells [$tap getName]]
  unset_dont_touch $cell
  $input disconnect
  $input connect $net
  set_dont_touch $cell
}

# The model only ranks the points. Every tap tries its best ranked points,
# all taps at once, one refresh of the parasitics a try, and keeps the one
# whose measured arrival came nearest the target.
proc tune_taps {target tries refresh} {
  uplevel #0 $refresh
  set points [tap_points]
  set candidates {}
  set best {}
  foreach entry [sram_taps] {
    lassign $entry tap pin
    set input [$tap findITerm A]
    set arrival [mid_arrival $pin]
    lassign [pin_center $pin] x y

    # The tap's own delay is measured, and so is the delay of its input wire
    # from the nearest point of its net, which gives this tap's wire slope.
    set nearest {}
    foreach point $points {
      if {[lindex $point 0] eq [$input getNet]} {
        lappend nearest [list [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}] [lindex $point 3]]
      }
    }
    set base [expr {$arrival - [mid_arrival $input]}]
    set slope $::tap_slope
    if {[llength $nearest]} {
      lassign [lindex [lsort -real -index 0 $nearest] 0] distance point_arrival
      if {$distance > 5.0} {
        set slope [expr {min(0.8, max(0.2, ([mid_arrival $input] - $point_arrival) / $distance))}]
      }
    }
    set ranked [rank_points $points $x $y $target $base $slope]
    dict set candidates $tap [lrange [lsearch -all -inline -not -exact $ranked [$input getNet]] 0 [expr {$tries - 2}]]
    dict set best $tap [list [expr {abs($arrival - $target)}] [$input getNet]]
  }

  for {set try 0} {$try < $tries - 1} {incr try} {
    set moved 0
    dict for {tap nets} $candidates {
      if {$try < [llength $nets]} {
        move_tap $tap [lindex $nets $try]
        incr moved
      }
    }
    if {!$moved} break
    uplevel #0 $refresh
    foreach entry [sram_taps] {
      lassign $entry tap pin
      set miss [expr {abs([mid_arrival $pin] - $target)}]
      if {$miss < [lindex [dict get $best $tap] 0]} {
        dict set best $tap [list $miss [[$tap findITerm A] getNet]]
      }
    }
  }

  # Taps that share tree nets move each other's arrivals, so a tap still off
  # the window after all taps are on their best points tries its list alone.
  dict for {tap choice} $best {
    move_tap $tap [lindex $choice 1]
  }
  uplevel #0 $refresh
  foreach entry [sram_taps] {
    lassign $entry tap pin
    set miss [expr {abs([mid_arrival $pin] - $target)}]
    dict set best $tap [list $miss [[$tap findITerm A] getNet]]
    if {$miss <= $::tap_window} continue
    foreach net [dict get $candidates $tap] {
      move_tap $tap $net
      uplevel #0 $refresh
      set miss [expr {abs([mid_arrival $pin] - $target)}]
      if {$miss < [lindex [dict get $best $tap] 0]} {
        dict set best $tap [list $miss $net]
      }
      if {$miss <= $::tap_window} break
    }
    move_tap $tap [lindex [dict get $best $tap] 1]
  }

  uplevel #0 $refresh
  set misses 0
  foreach entry [sram_taps] {
    if {abs([mid_arrival [lindex $entry 1]] - $target) > $::tap_window} {
      incr misses
    }
  }
  puts "sram_taps: $misses taps over $::tap_window ps off the target after $tries tries"
  return $misses
}

# One line a tap: its tree net, arrival and lead over the register mean.
proc report_taps {file register_mean} {
  set report [open $file w]
  puts $report [format "%-36s %-28s %9s %9s" sram tap_net arrival lead]
  foreach entry [sram_taps] {
    lassign $entry tap pin
    set arrival [mid_arrival $pin]
    puts $report [format "%-36s %-28s %9.1f %9.1f" [[$pin getInst] getName] \
      [[[$tap findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}]]
  }
  close $report
}
