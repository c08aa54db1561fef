# =============================================================================
# tools.mk
# Command lines of synthesis, layout and equivalence
# =============================================================================

# Every run is pinned to 8 threads.

# =============================================================================
# Synthesis
# =============================================================================

# Arguments: output folder, SDC, RTL files.
SYNTHESIZE      = gatesyn tools/synth.tcl

# Word-level reference of the RTL for the equivalence check, without the scan
# outputs, which the RTL ties low.
SYNTH_REFERENCE = gatesyn ref --top tagcache --threads 8 --remove-port scan_out \
                  $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS))

# =============================================================================
# Layout
# =============================================================================

# Runs one stage script, which reads FLOW_IN or FLOW_NETLIST and writes
# FLOW_OUT.
LAYOUT          = laypnr -threads 8 -exit

# laypnr's own settings, which the placement repair sources when it is set.
export LAYOUT_REPAIR_SETTINGS = tools/layout_settings.tcl

# =============================================================================
# Equivalence
# =============================================================================

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with the inputs one level below. scan_en is held low and the
# scan outputs are off both sides. Both resets are held for 8 cycles, which
# covers the two-flop synchronizers and the cross-domain copies. The two
# clocks need control_rule off, so glitches and crossings are left to
# sign-off. The proof takes under a minute, so a run that reaches the
# 600 s budget stops CI early rather than holding it for half an hour.
define EQUIVALENCE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: tagcache
verilog_design2_top: tagcache
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(SRAM_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 8
hints: ['in/stages']
threads: 8
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
endef
export EQUIVALENCE_JOB

EQUIVALENCE     = eqcheck --config job.yaml

TOOL_VERSIONS   = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
