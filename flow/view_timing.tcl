# =============================================================================
# view_timing.tcl
# Port slacks of the flat block and of its timing model
# =============================================================================

source flow/platform.tcl
set_thread_count 4

set views   $::env(VIEW_FOLDER)
set corner  $::env(VIEW_CORNER)
set check   $::env(VIEW_CHECK)
set harness $::env(HARNESS_FOLDER)
set out     $::env(VIEW_TIMING_OUT)

# One corner a session, as the views were written. The model comes after
# the cells, which set the units, and before the SRAMs, which are in ns.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $views/tagcache_$corner.lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $harness/tagcache_flat.v
read_verilog $harness/harness.v
link_design -hier view_harness

# The block's file leaves its port nets unjoined to the harness ports, so
# they are read again as nets of the top, which replace them.
read_spef -path u_flat $views/tagcache_$corner.spef
read_spef $harness/ports.spef
read_sdc $harness/harness.sdc

# =============================================================================
# Parasitic annotation
# =============================================================================

# Every driver that the timer lists, with its side and, on the flat side,
# its load count. The model's side has no wires, and a flat driver without
# loads has no net in the SPEF.
proc load_count {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  with_output_to_variable report [list report_net [get_full_name $net]]
  if {![regexp {Number of loads: (\d+)} $report -> loads]} {
    return unparsed
  }
  return $loads
}

with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set rows {}
set kind ""
foreach line [split $report \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set kind unannotated
    lappend rows [list count $kind $count]
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set kind partial
    lappend rows [list count $kind $count]
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    if {[string match u_view/* $name] || [string match view_* $name]} {
      lappend rows [list $kind view $name ""]
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend rows [list unparsed $line]
    } else {
      lappend rows [list $kind flat $name [load_count $pin]]
    }
  } else {
    lappend rows [list unparsed $line]
  }
}

set file [open $out.annotation w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# =============================================================================
# Port slacks
# =============================================================================

# Worst slack through each harness port
set period [format %g [get_property [get_clocks clk] period]]
set file [open $out.tsv w]
puts $file "# corner $corner check $check period $period"
puts $file [join {port direction flat view} \t]
foreach port [get_ports flat_*] {
  set name [string range [get_full_name $port] 5 end]
  set row [list $name [get_property $port direction]]
  foreach side {flat view} {
    lappend row [get_property [get_ports ${side}_$name] slack_$check]
  }
  puts $file [join $row \t]
}
close $file

puts "view_timing: $corner $check, clk period $period ps, [llength [get_ports flat_*]] ports on each side"
