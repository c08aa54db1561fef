# =============================================================================
# eco.mk
# Repair limits and equivalence job of the timing ECO rounds
# =============================================================================

# laypnr's own limits on the repairs of a round, which the round sources
# when it is set.
export ECO_REPAIR_SETTINGS = tools/eco_settings.tcl

# An ECO round's netlist against the frozen one. Both hold the same
# registers under the same names, so they are paired one to one, and no
# input is held, so the shift paths are compared too. It runs with the
# command of tools.mk, in the real folder with the inputs one level below.
define ECO_EQUIVALENCE_JOB
input_paths: ['in/frozen.v', 'in/eco.v']
verilog_design1_top: tagcache
verilog_design2_top: tagcache
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(SRAM_LIBS)))]
registers: paired
clock: [clk, pclk]
control_rule: off
threads: 8
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
endef
export ECO_EQUIVALENCE_JOB
