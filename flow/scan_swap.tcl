# =============================================================================
# scan_swap.tcl
# DFFHQN flops replaced by SDFH scan flops
# =============================================================================

source flow/load.tcl
load_stage $::env(FLOW_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has the pins of DFFHQN plus SE and SI, so the master cannot simply be
# swapped: each flop is made anew under its own name on the same nets. SI
# stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# No other flop may be left, since it could not join a chain.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan_swap: flops without a scan twin: [lrange $plain 0 9]"
}

# The RTL ties the scan outputs low, through a tie cell and port buffers.
# These go now, before placement can buffer them further, and the ports stay
# open until the chains are stitched.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUFx|TIELOx)} $master]} {
      error "scan_swap: a scan output is driven through [$cell getName] ($master)"
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} continue
  set tied [$port getNet]
  if {$tied eq "NULL"} continue
  $port disconnect
  remove_unloaded $tied
}

global_connect
puts "scan_swap: $swapped flops swapped to SDFH"

write_db $::env(FLOW_OUT)
