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
DRC_COUNT    = python3 flow/drc_markers.py $(addprefix --lef ,$(DRC_LEFS))

.PHONY: drc-markers

# The inputs are not prerequisites, so that the table never starts a build.
drc-markers:
	@mkdir -p $(dir $(DRC_TABLE))
	$(DRC_COUNT) --markers $(DRC_MARKERS) --def $(DRC_DEF) --out $(DRC_TABLE)
