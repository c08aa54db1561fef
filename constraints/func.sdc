# =============================================================================
# func.sdc
# Functional mode constraints, core at 960 MHz
# =============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# =============================================================================
# Clocks
# =============================================================================

# The 1.0 GHz revision passes its period in ps as clk_period_ps, a Tcl or
# environment variable. Without one the core runs at 960 MHz.
set clk_period  1041.6
if {[info exists ::clk_period_ps]} {
  set clk_period $::clk_period_ps
} elseif {[info exists ::env(clk_period_ps)]} {
  set clk_period $::env(clk_period_ps)
}
set pclk_period 10000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift paths through the scan muxes and the clock gates' test enables have
# no meaning at speed, so scan_en is held low in this mode.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so their arcs take twice the
# derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which the
# helper finds once the clock tree is built (::clock_tree_built).
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# =============================================================================
# clk: front end, north edge
# =============================================================================

set front_inputs  [get_ports -filter "direction == input"  {req_* rsp_*}]
set front_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set front_budget  [expr {0.40 * $clk_period}]

set_input_delay  {*}$clk_outside -max $front_budget $front_inputs
set_input_delay  {*}$clk_outside -min 0             $front_inputs
set_output_delay {*}$clk_outside -max $front_budget $front_outputs
set_output_delay {*}$clk_outside -min 0             $front_outputs

# =============================================================================
# clk: DRAM links, south edge
# =============================================================================

set dram_patterns {fetch_* fill_* drain_* dram_*}
set dram_inputs   [get_ports -filter "direction == input"  $dram_patterns]
set dram_outputs  [get_ports -filter "direction == output" $dram_patterns]
set dram_budget   [expr {0.45 * $clk_period}]

set_input_delay  {*}$clk_outside -max $dram_budget $dram_inputs
set_input_delay  {*}$clk_outside -min 0            $dram_inputs
set_output_delay {*}$clk_outside -max $dram_budget $dram_outputs
set_output_delay {*}$clk_outside -min 0            $dram_outputs

# =============================================================================
# clk: reset, scan enable and chains 0 to 14
# =============================================================================

set core_inputs  [get_ports {rst_n scan_en}]
set core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set core_budget  [expr {0.40 * $clk_period}]

set_input_delay  {*}$clk_outside -max $core_budget $core_inputs
set_input_delay  {*}$clk_outside -min 0            $core_inputs
set_output_delay {*}$clk_outside -max $core_budget $core_outputs
set_output_delay {*}$clk_outside -min 0            $core_outputs

# =============================================================================
# pclk: APB, reset and chain 15, west edge
# =============================================================================

set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_budget  [expr {0.50 * $pclk_period}]

set_input_delay  {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$pclk_outside -min 0           $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0           $apb_outputs

set pclk_inputs  [get_ports {presetn scan_in[15]}]
set pclk_outputs [get_ports {scan_out[15]}]
set pclk_budget  [expr {0.40 * $pclk_period}]

set_input_delay  {*}$pclk_outside -max $pclk_budget $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0            $pclk_inputs
set_output_delay {*}$pclk_outside -max $pclk_budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0            $pclk_outputs

# =============================================================================
# Crossings between clk and pclk
# =============================================================================

# The clocks are asynchronous. Every crossing, the resets' copies into the
# other domain included, ends on a synchronizer or on data that a synchronized
# handshake holds still. Its delay is bounded to one core period, so the data
# settle before the far side samples them, and hold across the boundary is
# not checked because the edges have no fixed relation.
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  $clk_period
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
