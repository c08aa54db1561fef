# =============================================================================
# Makefile
# Tag cache build from RTL to placed layout
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

BUILD        := build/flow
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports

empty        :=
space        := $(empty) $(empty)
comma        := ,

RTL          := $(wildcard rtl/tc_pkg.sv) $(sort $(filter-out rtl/tc_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC     := constraints/func.sdc
PLATFORM     := flow/platform.tcl
SLOW_LIBS    := $(shell tclsh $(PLATFORM) slow_libs)
SRAM_LIBS    := $(shell tclsh $(PLATFORM) sram_libs)

.PHONY: all synth synth-units floorplan pdn scan-swap global-place scan-stitch place image \
        check-floorplan equivalence early early-1g versions clean-flow FORCE

all: place

-include tb/tb.mk model/model.mk flow/backend.mk flow/drc_markers.mk ci.mk
include flow/eco.mk
include flow/view_timing.mk
include $(wildcard tools/*.mk)

# =============================================================================
# Synthesis
# =============================================================================

# A stage is redone when the hash of its inputs changes, never for a date.
$(BUILD)/synth.stamp: FORCE
	@python3 flow/stamp.py $@ $(RTL) $(FUNC_SDC) $(PLATFORM) tools/synth.tcl tools/tools.mk

$(BUILD)/synth/tagcache.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(RTL) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

synth: $(BUILD)/synth/tagcache.v

# Cell count by unit, from a second run that keeps the units apart.
UNITS := tc_frontend tc_lookup tc_slice tc_tracker tc_replay tc_coalescer tc_init tc_csr

synth-units: $(BUILD)/synth/tagcache.v
	rm -rf $(BUILD)/synth_units
	SYNTH_UNITS="$(UNITS)" $(SYNTHESIZE) $(BUILD)/synth_units $(FUNC_SDC) $(RTL) \
	  > $(LOGS)/synth_units.log 2>&1 || (tail -20 $(LOGS)/synth_units.log; exit 1)
	python3 flow/unit_cells.py $(BUILD)/synth_units/cell_usage.rpt $(BUILD)/synth_units/tagcache.v \
	  $(BUILD)/synth/tagcache.v | tee $(REPORTS)/unit_cells.rst

# =============================================================================
# Layout stages
# =============================================================================

STAGE_COMMON := flow/load.tcl $(PLATFORM) $(FUNC_SDC) tools/tools.mk $(LAYOUT_REPAIR_SETTINGS)

# stage NAME, input, script, output
define stage
$(BUILD)/$(1).stamp: $(2) FORCE
	@python3 flow/stamp.py $$@ $(2) $(3) $(STAGE_COMMON)

$(4): $(BUILD)/$(1).stamp
	@mkdir -p $(LOGS) $(REPORTS)
	FLOW_IN=$(2) FLOW_NETLIST=$(2) FLOW_OUT=$$@ FLOW_REPORTS=$(REPORTS) \
	  $(LAYOUT) $(3) > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/tagcache.v,flow/floorplan.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/1_floorplan.odb,flow/pdn.tcl,$(BUILD)/2_pdn.odb))
$(eval $(call stage,scan_swap,$(BUILD)/2_pdn.odb,flow/scan_swap.tcl,$(BUILD)/3_scan_swap.odb))
$(eval $(call stage,global_place,$(BUILD)/3_scan_swap.odb,flow/global_place.tcl,$(BUILD)/4_global_place.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/4_global_place.odb,flow/scan_stitch.tcl,$(BUILD)/5_scan_stitch.odb))
$(eval $(call stage,detail_place,$(BUILD)/5_scan_stitch.odb,flow/detail_place.tcl,$(BUILD)/6_placed.odb))

floorplan:    $(BUILD)/1_floorplan.odb
pdn:          $(BUILD)/2_pdn.odb
scan-swap:    $(BUILD)/3_scan_swap.odb
global-place: $(BUILD)/4_global_place.odb
scan-stitch:  $(BUILD)/5_scan_stitch.odb
place:        $(BUILD)/6_placed.odb

# The stage writes its DEF and netlist beside the database.
$(BUILD)/6_placed.def $(BUILD)/6_placed.v: $(BUILD)/6_placed.odb

# =============================================================================
# Picture
# =============================================================================

$(BUILD)/placed.png: $(BUILD)/6_placed.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ \
	  openroad -exit flow/image.tcl > $(LOGS)/image.log 2>&1 || (tail -20 $(LOGS)/image.log; exit 1)

image: $(BUILD)/placed.png

# =============================================================================
# Checks
# =============================================================================

check-floorplan: $(BUILD)/6_placed.def
	python3 checks/floorplan.py --def $< --platform $(FLOW_HOME)/platforms/asap7 \
	  --floorplan flow/floorplan.tcl --reports $(REPORTS)

# Equivalence of the placed, stitched netlist with the RTL.
EQUIVALENCE_DIR := $(BUILD)/equivalence

equivalence: $(BUILD)/6_placed.v $(BUILD)/synth/tagcache.v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH_REFERENCE) -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL) > $(LOGS)/reference.log 2>&1 \
	  || (tail -20 $(LOGS)/reference.log; exit 1)
	python3 flow/remove_ports.py $(BUILD)/6_placed.v $(EQUIVALENCE_DIR)/in/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# Constraints and taps of the placed DEF in every mode and corner.
EARLY_CORES ?= 4

early: $(BUILD)/6_placed.def
	signoff run signoff/tagcache.toml -j $(EARLY_CORES) --early $<

# The 1.0 GHz revision's constraints on the same placement.
early-1g: $(BUILD)/6_placed.def
	signoff run signoff/tagcache_1g.toml -j $(EARLY_CORES) --early $<

versions:
	$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)
