# =============================================================================
# view_timing.mk
# Flat block against its timing model, both revisions
# =============================================================================

# Each revision's final netlist and parasitics are timed beside its timing
# model in one harness, setup at SS and hold at FF, one session a corner.
# TIMING_VIEWS and TIMING_ECO_VIEWS name other view folders, which are then
# read as they stand and never rebuilt.
VIEW_TIMING      := build/view_timing
TIMING_VIEWS     ?= $(VIEWS)
TIMING_ECO_VIEWS ?= $(ECO_VIEWS)
VIEW_MARGIN_PS   ?= 7

# The model's setup arc from rst_n to pclk holds the block's pclk latency,
# which the crossing's bound in the SDC leaves out (-ignore_clock_latency),
# so the arc reads about 54 ps optimistic. The crossing is held by the
# block's own run, and the integration notes tell the top so.
VIEW_EXEMPT      := rst_n:setup
VIEW_CHECKS      := SS=max FF=min
VIEW_SCRIPTS     := flow/view_harness.py flow/view_timing.tcl flow/platform.tcl constraints/func.sdc

.PHONY: view-timing view-timing-fault

# view_timing_run OUTPUT, views folder, corner, check
define view_timing_run
$(1).tsv: $(2)/tagcache.v $(2)/tagcache_$(3).lib $(2)/tagcache_$(3).spef $(2)/tagcache_func_$(3).sdc \
          $(VIEW_SCRIPTS)
	@mkdir -p $(1)
	python3 flow/view_harness.py $(2) $(3) $(1) > $(1).log 2>&1 || (cat $(1).log; exit 1)
	VIEW_FOLDER=$(2) VIEW_CORNER=$(3) VIEW_CHECK=$(4) HARNESS_FOLDER=$(1) VIEW_TIMING_OUT=$(1) \
	  $$(VIEW_TIMER) flow/view_timing.tcl >> $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
	@grep '^view_timing:' $(1).log
endef

corner_of = $(word 1,$(subst =, ,$(1)))
check_of  = $(word 2,$(subst =, ,$(1)))

$(foreach entry,$(VIEW_CHECKS), \
  $(eval $(call view_timing_run,$(VIEW_TIMING)/tagcache_$(call corner_of,$(entry)),$(TIMING_VIEWS),$(call corner_of,$(entry)),$(call check_of,$(entry)))) \
  $(eval $(call view_timing_run,$(VIEW_TIMING)/tagcache_1g_$(call corner_of,$(entry)),$(TIMING_ECO_VIEWS),$(call corner_of,$(entry)),$(call check_of,$(entry)))))

VIEW_TIMING_RUNS := $(foreach revision,tagcache tagcache_1g,$(foreach entry,$(VIEW_CHECKS),$(VIEW_TIMING)/$(revision)_$(call corner_of,$(entry))))

# The sessions take 4 threads each, so they run one at a time.
.NOTPARALLEL: view-timing view-timing-fault

view-timing: $(VIEW_TIMING_RUNS:%=%.tsv) flow/view_timing.py
	python3 flow/view_timing.py --margin $(VIEW_MARGIN_PS) $(VIEW_EXEMPT:%=--exempt %) --out $(VIEW_TIMING)/summary.txt \
	  $(VIEW_TIMING_RUNS)

# =============================================================================
# Fault
# =============================================================================

# The hold arcs of fill_valid are taken out of a copy of the FF model. The
# check must then fail on that port, timed through the flat instance only.
VIEW_FAULT       := build/view_timing_fault
VIEW_FAULT_CASE  := tests/cases/view_timing/drop_arcs.py

$(VIEW_FAULT)/views/tagcache_FF.lib: $(TIMING_VIEWS)/tagcache_FF.lib $(VIEW_FAULT_CASE)
	@mkdir -p $(VIEW_FAULT)/views
	python3 $(VIEW_FAULT_CASE) $(TIMING_VIEWS) $(VIEW_FAULT)/views fill_valid hold_rising

$(VIEW_FAULT)/views/tagcache.v $(VIEW_FAULT)/views/tagcache_FF.spef $(VIEW_FAULT)/views/tagcache_func_FF.sdc: \
  $(VIEW_FAULT)/views/tagcache_FF.lib
	@test -f $@

$(eval $(call view_timing_run,$(VIEW_FAULT)/tagcache_FF,$(VIEW_FAULT)/views,FF,min))

view-timing-fault: $(VIEW_FAULT)/tagcache_FF.tsv flow/view_timing.py
	python3 flow/view_timing.py --margin $(VIEW_MARGIN_PS) --out $(VIEW_FAULT)/summary.txt \
	  $(VIEW_FAULT)/tagcache_FF > $(VIEW_FAULT)/summary.log; \
	  status=$$?; grep '^view_timing: FAIL' $(VIEW_FAULT)/summary.log; \
	  if [ $$status -ne 0 ] && grep -q '^view_timing: FAIL .*fill_valid is timed through the flat instance only' \
	    $(VIEW_FAULT)/summary.log; then echo "view-timing-fault: PASS, the dropped arcs were caught"; \
	  else echo "view-timing-fault: FAIL, the dropped arcs of fill_valid went unseen"; exit 1; fi
