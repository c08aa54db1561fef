# =============================================================================
# drc_markers.mk
# Deck markers by rule and layout shape
# =============================================================================

# DRC_MARKERS and DRC_DEF name another run's markers and the layout that
# they were found on, with the table in DRC_TABLE.
DRC_MARKERS ?= build/signoff/tagcache/drc/violations.txt
DRC_DEF     ?= build/backend/final.def
DRC_TABLE   ?= build/drc_markers/markers.txt
DRC_LEFS     = $(shell tclsh flow/platform.tcl tech_lef) $(shell tclsh flow/platform.tcl cell_lefs) \
               $(shell tclsh flow/platform.tcl sram_lefs)
DRC_CASES   := tests/cases/drc_markers
DRC_COUNT    = python3 flow/drc_markers.py $(addprefix --lef ,$(DRC_LEFS))

.PHONY: drc-markers drc-markers-cases

# The inputs are not prerequisites, so that the table never starts a build.
drc-markers:
	@mkdir -p $(dir $(DRC_TABLE))
	$(DRC_COUNT) --markers $(DRC_MARKERS) --def $(DRC_DEF) --out $(DRC_TABLE)

# The small layout must give its table exactly, and a marker line cut short
# and a missing layout must each fail.
drc-markers-cases:
	@mkdir -p build/drc_markers
	$(DRC_COUNT) --markers $(DRC_CASES)/markers.txt --def $(DRC_CASES)/layout.def --out build/drc_markers/case.txt
	diff $(DRC_CASES)/table.txt build/drc_markers/case.txt
	@for inputs in "unparsed_line.txt layout.def" "markers.txt missing.def"; do \
	  set -- $$inputs; \
	  if $(DRC_COUNT) --markers $(DRC_CASES)/$$1 --def $(DRC_CASES)/$$2; then \
	    echo "drc-markers-cases: FAIL $$1 on $$2 gave a table"; exit 1; \
	  fi; \
	done
	@echo "drc-markers-cases: pass"
