# =============================================================================
# routed_repair.tcl
# Cell and net bookkeeping for repairs on routed layouts
# =============================================================================

# Master, location and orientation of every cell, by name
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Legalizes the cells that a repair added or resized, with every other cell
# locked for the placer and set back to placed after it. Returns the cells
# added, resized or moved.
proc place_repaired {snapshot} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && ![dict exists $changed $name]
        && [lrange [dict get $snapshot $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

# Nets whose pins changed lose their wires, so that the router takes them
# again. Returns the number of nets.
proc unroute_changed {changed} {
  set touched {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return [dict size $touched]
}
