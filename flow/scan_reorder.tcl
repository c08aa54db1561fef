# =============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# =============================================================================

# Chains stitched by location join flops of different leaf nets at almost
# every link, and each such link misses shift hold by the skew between the
# leaves. Within each chain the flops are regrouped by the leaf net of their
# clock pin, in the order in which the chain first reaches each leaf, so
# that most links stay within one leaf. Every chain keeps its flops, its
# length and its ports.

# Between two links the scan data may pass buffers and inverter pairs that
# placement repair put on the flop's output net. The input net is followed
# back through them to the flop or port that drives it. An odd count of
# inverters would change the chain's polarity once the link goes straight to
# the flop, so it stops the run.
proc scan_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set found ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found [list port $bterm $net]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$found eq "" && $driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
      set found [list flop $driver $net]
    }
    if {$found ne ""} {
      if {$inversions % 2} {
        error "scan_reorder: an odd count of inverters feeds [$net getName]"
      }
      return $found
    }
    if {$driver eq "" || ![scan_buffer $driver]} {
      return ""
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Flops of every chain in shift order, by the number of its scan_in port.
proc scan_chains {} {
  set successor {}
  set firsts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      error "scan_reorder: no scan source for [$inst getName]"
    }
    lassign $source kind object
    if {$kind eq "port"} {
      if {![regexp {^scan_in\[([0-9]+)\]$} [$object getName] -> chain]} {
        error "scan_reorder: [$inst getName] shifts from [$object getName]"
      }
      dict set firsts $chain $inst
    } else {
      dict set successor [$object getName] $inst
    }
  }
  set chains {}
  dict for {chain first} $firsts {
    set order {}
    for {set inst $first} {$inst ne ""} {} {
      lappend order $inst
      set name [$inst getName]
      set inst [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
    }
    dict set chains $chain $order
  }
  return $chains
}

proc leaf_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  return $order
}

# As at stitching, a chain must not end on a synchronizer's first stage: such
# a flop trades places with the nearest earlier one that is not.
proc end_off_synchronizer {chain} {
  set first_stage {(^|[./])first_stage([$\[]|$)}
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![regexp $first_stage [[lindex $chain $k] getName]]} break
  }
  if {$k != $last} {
    set keep [lindex $chain $k]
    set chain [lreplace $chain $k $k [lindex $chain $last]]
    set chain [lreplace $chain $last $last $keep]
  }
  return $chain
}

# Buffers left with no load once their links move are taken out.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![scan_buffer $driver]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded $input
}

# Whether a net feeds one pin or port alone.
proc sole_load {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count == 1}
}

# The port itself, or the input of the first cell on the way to it, that
# sits on the last flop's output net. Placement repair may hang logic on a
# net of that way, so the walk stops at such a net, which keeps its driver:
# only the cells between it and the port move to the new last flop.
proc port_load {port tail} {
  set load $port
  set net [$port getNet]
  while {$net ne $tail && [sole_load $net]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![scan_buffer $driver]} {
      error "scan_reorder: [$port getName] is not reached from the last flop"
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  return $load
}

proc reorder_chain {chain old} {
  if {[llength $old] < 2} {
    error "scan_reorder: chain $chain has [llength $old] flops"
  }
  set new [end_off_synchronizer [leaf_order $old]]

  # The net that feeds the first SI comes from scan_in and stays. The scan_out
  # port, or the buffer in front of it, moves from the old last flop's output
  # net to the new one's.
  set head [[[lindex $old 0] findITerm SI] getNet]
  set old_tail [[[lindex $old end] findITerm QN] getNet]
  set new_tail [[[lindex $new end] findITerm QN] getNet]
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set tail_load [port_load $port $old_tail]
  set dropped {}
  foreach inst $new {
    set si [$inst findITerm SI]
    lappend dropped [$si getNet]
    $si disconnect
  }
  $tail_load disconnect
  $tail_load connect $new_tail

  set previous $head
  foreach inst $new {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  foreach net [lsort -unique $dropped] {
    if {$net ne $head} {
      remove_unloaded $net
    }
  }

  set links 0
  for {set k 1} {$k < [llength $new]} {incr k} {
    if {[[[lindex $new $k] findITerm CLK] getNet] ne [[[lindex $new [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr links
    }
  }
  list [llength $new] $links
}
