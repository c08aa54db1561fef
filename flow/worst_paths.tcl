# =============================================================================
# worst_paths.tcl
# Worst endpoints of one mode and corner, as rows
# =============================================================================

source flow/platform.tcl
set_thread_count 2

# One mode and corner a session, as sign-off times them. The kit has one set
# of extraction rules, so the extracted parasitics serve every corner.
set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check  $::env(PATHS_CHECK)
set count  $::env(PATHS_COUNT)

foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef $::env(PATHS_SPEF)

# The 1.0 GHz level is timed from the same SDC with a shorter core period.
# A run that asks for a period the SDC does not take stops here.
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set ::clk_period_ps $::env(CLK_PERIOD)
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {$mode eq "func" && [info exists ::clk_period_ps] && abs($period - $::clk_period_ps) > 0.05} {
  puts "worst_paths: constraints/$mode.sdc sets clk to $period ps, not $::clk_period_ps"
  exit 1
}

# =============================================================================
# Paths
# =============================================================================

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Clock arrival at the register or macro that launches a path, late for
# setup and early for hold, from the timer's own report.
proc launch_latency {start check} {
  set cell [get_cells -of_objects $start]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  with_output_to_variable report {report_arrival -digits 3 $clock_pin}
  if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return ""
  }
  format %.1f [expr {$check eq "max" ? $late : $early}]
}

proc master_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}

# With PATHS_PORTS, the worst path from the inputs and the worst path to
# the outputs of each port group, given as NAME=PATTERN,PATTERN.
set ends {}
set groups {}
if {[info exists ::env(PATHS_PORTS)]} {
  foreach entry $::env(PATHS_PORTS) {
    lassign [split $entry =] group patterns
    foreach direction {input output} from_to {-from -to} {
      set selected [get_ports -quiet -filter "direction == $direction" [split $patterns ,]]
      if {[llength $selected] == 0} {
        continue
      }
      set found [find_timing_paths -path_delay $check $from_to $selected -group_path_count 1]
      if {[llength $found] == 0} {
        puts "worst_paths: no timed path $from_to the $direction ports of $group"
        exit 1
      }
      lappend ends [lindex $found 0]
      lappend groups "$group $direction"
    }
  }
} else {
  set found [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $found 0 [expr {$count - 1}]] {
    lappend ends $end
    lappend groups ""
  }
}

set rows {}
foreach end $ends group $groups {
  set points [$end points]
  set start [[lindex $points 0] pin]
  set finish [$end pin]
  set launch ""
  if {![$start is_top_level_port]} {
    set launch [launch_latency $start $check]
  }
  set capture ""
  if {[$end is_check]} {
    set capture [picoseconds [$end target_clk_delay]]
  }

  # Cell and net steps of the data path, after the launch.
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set step [expr {[$point arrival] - [$previous arrival]}]
    if {[[$point pin] is_driver]} {
      incr cells
      set cell_delay [expr {$cell_delay + $step}]
    } else {
      set wire_delay [expr {$wire_delay + $step}]
    }
    set previous $point
  }
  set arrival [picoseconds [$end data_arrival_time]]
  set first [picoseconds [[lindex $points 0] arrival]]

  lappend rows [list $mode $corner $check [$end check_role] [format %.1f $period] [picoseconds [$end slack]] \
    [get_full_name $start] [master_of $start] [get_full_name $finish] [master_of $finish] \
    $launch $capture [picoseconds [$end check_crpr]] [picoseconds [$end margin]] \
    $first $arrival $cells [picoseconds $cell_delay] [picoseconds $wire_delay] $group]
}

# =============================================================================
# Rows
# =============================================================================

set columns {mode corner check role period slack start start_cell end end_cell launch capture crpr margin
             first arrival cells cell_delay wire_delay group}
set out [open $::env(PATHS_OUT) w]
puts $out [join $columns \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "worst_paths: $mode $corner $check, [llength $rows] endpoints, worst [lindex $rows 0 5] ps"
