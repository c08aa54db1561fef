# =============================================================================
# views.tcl
# Hand-off views of the routed block at one corner
# =============================================================================

source flow/platform.tcl
set_thread_count 4

# One corner a session, because with several loaded the fast model takes the
# slow corner's clock to output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

# Constraints without the driving cell, which the timing model would
# otherwise add to every arc from an input. The top gives its own drivers.
# The shift constraints are filtered alike, so both modes reach it in the
# same form.
set mode   $::env(VIEW_MODE)
set folder $::env(VIEW_FOLDER)
file mkdir $folder
set source [open constraints/$mode.sdc]
set copy   [open $folder/model_${mode}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# The port delays count from the register nearest the mean clock arrival,
# which must be found on the extracted routes, as sign-off finds it. Read
# before extraction, the constraints took another register than sign-off.
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $folder/model_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

# The timing model, parasitics and abstract are those of func, so a shift
# session writes its constraints only.
if {$mode eq "shift"} {
  write_sdc $folder/tagcache_shift_$corner.sdc
  exit
}

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name tagcache_$corner -cell_name tagcache $folder/tagcache_$corner.lib

# The port delays count from the mean register arrival at this corner, so
# the constraints are written out with their values.
write_sdc $folder/tagcache_func_$corner.sdc

# The kit has one set of extraction rules, so the parasitics are alike at
# every corner. Each corner still gets its own file, so that a top reads
# them by corner as for a kit with several sets.
write_spef $folder/tagcache_$corner.spef

# The abstract is the same at every corner and is written with the typical
# one.
if {$corner eq "TT"} {
  # The M7 stripes are held free by routing obstructions of the block's own.
  # They are left out of the abstract, so that the top may route in them.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $folder/tagcache.lef
}
