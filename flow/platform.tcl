# =============================================================================
# platform.tcl
# ASAP7 views, cell choices and track pitches
# =============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# =============================================================================
# Liberty by corner
# =============================================================================

# RVT comes first, so flops, tie cells and the time unit (ps) are taken from
# it. LVT and SLVT are there for the late paths.
set vt_flavors {RVT LVT SLVT}

proc corner_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

set slow_libs  [corner_libs SS]
set fast_libs  [corner_libs FF]

# The SRAMs have one typical view, used at every corner. It is read last
# because its units are ns and pF.
set sram_masters {fakeram_256x128 fakeram7_128x64}
set sram_libs    [lmap master $sram_masters { file join $lib_dir $master.lib }]

# =============================================================================
# LEF
# =============================================================================

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [lmap master $sram_masters { file join $lef_dir $master.lef }]

# =============================================================================
# Cell choices
# =============================================================================

# DFFHQx4 and the other flops below have no scan twin, so synthesis may map
# only to DFFHQN, which the scan swap turns into SDFH. The fractional drive
# cells are left out because their pins are hard to reach on M1.
set dont_use_cells {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set tie_high       {TIEHIx1_ASAP7_75t_R H}
set tie_low        {TIELOx1_ASAP7_75t_R L}
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Lists for make, as in: tclsh flow/platform.tcl slow_libs
if {[info exists ::argv0] && [file tail $::argv0] eq "platform.tcl"} {
  puts [set [lindex $::argv 0]]
}
