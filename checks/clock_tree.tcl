# =============================================================================
# clock_tree.tcl
# Insertion delay and skew of the clk tree by group
# =============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
load_stage $::env(CHECK_DB)

set block [ord::get_db_block]

# =============================================================================
# Limits
# =============================================================================

set period          1041.6
if {[info exists ::env(clk_period_ps)]} {
  set period $::env(clk_period_ps)
}
set register_skew   80.0
set sram_lead_low   40.0
set sram_lead_high  80.0
set port_window     [expr {0.05 * $period}]

# =============================================================================
# Parasitics
# =============================================================================

# A routed database is extracted, a database from the tree stage estimated.
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Groups
# =============================================================================

# Arrivals are midway between early and late at the slow corner, as the port
# budgets count them.
proc arrival {pin} {
  lassign [clock_arrival $pin slow] early late
  expr {($early + $late) / 2.0}
}

proc master_of {pin} {
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}

set registers {}
set srams {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match fakeram* [master_of $pin]]} {
    dict set srams [get_full_name $pin] [arrival $pin]
  } else {
    dict set registers [get_full_name $pin] [arrival $pin]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/CLK]
    dict set gates [get_full_name $pin] [arrival $pin]
  }
}

# Port registers take data from a clk port or drive one.
set port_registers {}
# Scan ports are left out, since scan_en reaches every flop.
set inputs  [get_ports -filter "direction == input" {req_* fetch_* fill_* drain_* rst_n}]
set outputs [get_ports -filter "direction == output" {req_* rsp_* fetch_* fill_* drain_* dram_*}]
set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
foreach cell $cells {
  set name [get_full_name $cell]
  if {$name eq ""} continue
  foreach suffix {/CLK /clk} {
    if {[dict exists $registers $name$suffix]} {
      dict set port_registers $name$suffix [dict get $registers $name$suffix]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

proc summary {values} {
  set list [dict values $values]
  set count [llength $list]
  if {!$count} {
    return [list 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$list]
  set high [tcl::mathfunc::max {*}$list]
  set mean [expr {[tcl::mathop::+ {*}$list] / $count}]
  list $count $low $mean $high
}

set failures {}
puts [format "clock_tree %-16s %7s %9s %9s %9s %9s" group pins min mean max spread]
foreach {group values} [list registers $registers port_registers $port_registers sram_clocks $srams clock_gates $gates] {
  lassign [summary $values] count low mean high
  puts [format "clock_tree %-16s %7d %9.1f %9.1f %9.1f %9.1f" $group $count $low $mean $high [expr {$high - $low}]]
}

lassign [summary $registers] count low register_mean high
if {$count == 0} {
  lappend failures "no register clock pins on clk"
} elseif {$high - $low > $register_skew} {
  lappend failures [format "register skew %.1f ps over %.1f" [expr {$high - $low}] $register_skew]
}

if {[dict size $srams] != 20} {
  lappend failures "found [dict size $srams] SRAM clock pins on clk, expected 20"
}
dict for {name value} $srams {
  set lead [expr {$register_mean - $value}]
  puts [format "clock_tree sram %-40s arrival %7.1f lead %6.1f" $name $value $lead]
  if {$lead < $sram_lead_low || $lead > $sram_lead_high} {
    lappend failures [format "%s leads the registers by %.1f ps, outside %.0f to %.0f" $name $lead $sram_lead_low $sram_lead_high]
  }
}

if {[dict size $port_registers] == 0} {
  lappend failures "no port registers found"
}
set worst_port 0.0
dict for {name value} $port_registers {
  set off [expr {abs($value - $register_mean)}]
  if {$off > $worst_port} {
    set worst_port $off
    set worst_name $name
  }
}
puts [format "clock_tree port registers within %.1f ps of the register mean (limit %.1f)" $worst_port $port_window]
if {$worst_port > $port_window} {
  lappend failures [format "port register %s is %.1f ps off the mean" $worst_name $worst_port]
}

foreach failure $failures {
  puts "clock_tree FAIL: $failure"
}
if {[llength $failures]} {
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: PASS"
