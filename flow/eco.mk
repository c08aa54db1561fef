# =============================================================================
# eco.mk
# Timing ECO rounds of the 1.0 GHz revision
# =============================================================================

ECO          := build/eco
ECO_PERIOD   := 1000.0
ECO_MODES    := func shift
ECO_SCRIPTS   = flow/eco/round.tcl flow/eco/measure.tcl constraints/shift.sdc tools/eco.mk $(ECO_REPAIR_SETTINGS) \
               $(BACKEND_COMMON)

# Each round starts from the one before it, the first from the frozen
# database.
ECO_ROUNDS   := e01
ECO_CHAIN    := $(BACKEND)/9_final.odb $(ECO_ROUNDS:%=$(ECO)/%/9_final.odb)
ECO_LAST     := $(ECO)/$(lastword $(ECO_ROUNDS))
ECO_VIEWS    := build/views_1g

.PHONY: eco eco-gds eco-views eco-equivalence eco-frozen eco-vt-share eco-m7-stripes eco-clock-tree eco-scan-shift \
        eco-worst-paths eco-checks clean-eco

# The period reaches the constraints through the environment of each session
# and never through make's own, so the 960 MHz stages are not touched.
# Arguments: mode, database, report prefix.
ECO_MEASURE = clk_period_ps=$(ECO_PERIOD) ECO_MODE=$(1) ECO_REPORT=$(3) FLOW_IN=$(2) FLOW_REPORTS=$(dir $(3)) \
              $(BACKEND_LAYOUT) flow/eco/measure.tcl > $(3).log 2>&1 || (tail -20 $(3).log; exit 1)

# =============================================================================
# Rounds
# =============================================================================

# eco_round NAME, input database
define eco_round
$(ECO)/$(1).stamp: $(2) FORCE
	@python3 flow/stamp.py $$@ $(2) $$(ECO_SCRIPTS) -- $(ECO_PERIOD)

$(ECO)/$(1)/before_%.summary: $(ECO)/$(1).stamp
	@mkdir -p $(ECO)/$(1)
	$$(call ECO_MEASURE,$$*,$(2),$(ECO)/$(1)/before_$$*)

$(ECO)/$(1)/9_final.odb: $(ECO_MODES:%=$(ECO)/$(1)/before_%.summary)
	clk_period_ps=$(ECO_PERIOD) ECO_ROUND=$(1) ECO_BEFORE="$$^" FLOW_IN=$(2) FLOW_OUT=$$@ FLOW_REPORTS=$(ECO)/$(1) \
	  $$(BACKEND_LAYOUT) flow/eco/round.tcl > $(ECO)/$(1)/round.log 2>&1 || (tail -20 $(ECO)/$(1)/round.log; exit 1)
	@grep '^eco $(1):' $(ECO)/$(1)/round.log

$(ECO)/$(1)/final.def $(ECO)/$(1)/final.v: $(ECO)/$(1)/9_final.odb
	@test -f $$@

$(ECO)/$(1)/after_%.summary: $(ECO)/$(1)/9_final.odb
	$$(call ECO_MEASURE,$$*,$$<,$(ECO)/$(1)/after_$$*)

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/final.def flow/gds.py
	$$(call GDS_MERGE,$$<,$$@,$(ECO)/$(1)/gds.log)
endef

$(foreach index,$(shell seq $(words $(ECO_ROUNDS))), \
  $(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(word $(index),$(ECO_CHAIN)))))

eco: $(ECO_MODES:%=$(ECO_LAST)/after_%.summary)
	@for summary in $^; do echo "$$summary"; sed 's/^/  /' $$summary; done

eco-gds: $(ECO_LAST)/final.gds

# =============================================================================
# Hand-off views
# =============================================================================

$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_LAST)/9_final.odb,$(ECO)/logs,clk_period_ps=$(ECO_PERIOD)))

eco-views: $(call VIEW_FILES,$(ECO_VIEWS)) $(ECO_LAST)/final.gds $(ECO_LAST)/final.v
	cp $(ECO_LAST)/final.gds $(ECO_VIEWS)/tagcache.gds
	cp $(ECO_LAST)/final.v $(ECO_VIEWS)/tagcache.v

# =============================================================================
# Checks
# =============================================================================

# The last round's netlist against the frozen one, register by register.
ECO_EQUIVALENCE_DIR := $(ECO)/equivalence

eco-equivalence: $(ECO_LAST)/final.v $(BACKEND)/final.v
	rm -rf $(ECO_EQUIVALENCE_DIR) && mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	cp $(BACKEND)/final.v $(ECO_EQUIVALENCE_DIR)/in/frozen.v
	cp $(ECO_LAST)/final.v $(ECO_EQUIVALENCE_DIR)/in/eco.v
	printf '%s\n' "$$ECO_EQUIVALENCE_JOB" > $(ECO_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && $(EQUIVALENCE) > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# Changed cells within 3% of the frozen ones, macros and supply wiring as
# frozen.
eco-frozen: $(ECO_LAST)/final.def $(BACKEND)/final.def
	python3 checks/eco_frozen.py $(BACKEND)/final.def $<

eco-vt-share: $(ECO_LAST)/final.v
	python3 checks/vt_share.py $<

eco-m7-stripes: $(ECO_LAST)/final.def
	python3 checks/m7_stripes.py $<

# The worst endpoints of the last round at the revision's period.
eco-worst-paths: $(ECO_LAST)/9_final.odb $(call VIEW_FILES,$(ECO_VIEWS))
	$(MAKE) --no-print-directory worst-paths CLK_PERIOD=$(ECO_PERIOD) PATHS_DB=$< PATHS_VIEWS=$(ECO_VIEWS)

# The clock tree at the revision's period, and the scan chains of its netlist.
eco-clock-tree: $(ECO_LAST)/9_final.odb
	clk_period_ps=$(ECO_PERIOD) $(MAKE) --no-print-directory clock-tree CHECK_DB=$< \
	  CLOCK_TREE_LOG=$(ECO_LAST)/clock_tree.log

eco-scan-shift: $(ECO_LAST)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$< SCAN_SHIFT_DIR=$(ECO_LAST)/scan_shift

eco-checks: eco-frozen eco-equivalence eco-vt-share eco-m7-stripes eco-clock-tree eco-scan-shift

clean-eco:
	rm -rf $(ECO) $(ECO_VIEWS)
