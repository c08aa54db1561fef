# =============================================================================
# sram_tap_at_root.tcl
# Deliberate test bug: an SRAM clock tap on the root
# =============================================================================

# A test of the clock tree check. The tap of one data SRAM is moved from its
# tree net to the clock port's net, so that its clock pin leads the registers
# by far more than the window allows. The database that CHECK_DB names is
# overwritten, so this runs only on a copy of the build.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set tap [$block findInst sram_tap_u_slice_0_u_data_0_u_ram]
$tap setDoNotTouch 0
set input [$tap findITerm A]
$input disconnect
$input connect [$block findNet clk]

write_db $::env(CHECK_DB)
