# =============================================================================
# backend.mk
# Clock tree, routing, final views and GDS
# =============================================================================

BACKEND         := build/backend
BACKEND_LOGS    := $(BACKEND)/logs
BACKEND_REPORTS := $(BACKEND)/reports
BACKEND_PLACED  ?= build/flow/6_placed.odb
BACKEND_COMMON   = flow/corners.tcl flow/sram_taps.tcl flow/scan_reorder.tcl flow/routed_repair.tcl flow/platform.tcl \
                   constraints/func.sdc tools/backend.mk tools/eco.mk $(ECO_REPAIR_SETTINGS)

.PHONY: cts route finish gds views layout-images worst-paths clock-tree vt-share m7-stripes scan-shift backend-checks clean-backend

# =============================================================================
# Stages
# =============================================================================

# backend_stage NAME, input database, script, output database
define backend_stage
$(BACKEND)/$(1).stamp: $(2) FORCE
	@python3 flow/stamp.py $$@ $(2) $(3) $$(BACKEND_COMMON)

$(4): $(BACKEND)/$(1).stamp
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	FLOW_IN=$(2) FLOW_OUT=$$@ FLOW_REPORTS=$(BACKEND_REPORTS) \
	  $$(BACKEND_LAYOUT) $(3) > $(BACKEND_LOGS)/$(1).log 2>&1 || (tail -20 $(BACKEND_LOGS)/$(1).log; exit 1)
endef

$(eval $(call backend_stage,cts,$(BACKEND_PLACED),flow/cts.tcl,$(BACKEND)/7_cts.odb))
$(eval $(call backend_stage,route,$(BACKEND)/7_cts.odb,flow/route.tcl,$(BACKEND)/8_route.odb))
$(eval $(call backend_stage,finish,$(BACKEND)/8_route.odb,flow/finish.tcl,$(BACKEND)/9_final.odb))

cts:    $(BACKEND)/7_cts.odb
route:  $(BACKEND)/8_route.odb
finish: $(BACKEND)/9_final.odb

# The finishing stage writes these beside its database. The recipe makes
# make read their new dates, so that the GDS follows a new DEF.
$(BACKEND)/final.def $(BACKEND)/final.v: $(BACKEND)/9_final.odb
	@test -f $@

# =============================================================================
# GDS
# =============================================================================

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
GDS_LEFS       = $(shell tclsh flow/platform.tcl tech_lef) $(shell tclsh flow/platform.tcl cell_lefs) \
                 $(shell tclsh flow/platform.tcl sram_lefs)
GDS_CELLS      = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RL]_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)

# The kit ships no layout of the fakeram macros, so they stay empty cells.
# Arguments: DEF, GDS, log.
GDS_MERGE = klayout -zz -r flow/gds.py -rd design=$(1) -rd out=$(2) -rd platform=$(PLATFORM_DIR) \
            -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='fakeram.*' \
            > $(3) 2>&1 || (tail -20 $(3); exit 1)

$(BACKEND)/final.gds: $(BACKEND)/final.def flow/gds.py
	$(call GDS_MERGE,$<,$@,$(BACKEND_LOGS)/gds.log)

gds: $(BACKEND)/final.gds

# =============================================================================
# Hand-off views
# =============================================================================

# A timing model, parasitics and the func constraints for each corner, each
# from a session of its own. The typical session also writes the abstract.
# The shift constraints of each corner come from a second session, because
# the timer cannot drop the func constraints once read.
VIEWS        := build/views
VIEW_CORNERS := SS TT FF
VIEW_FILES    = $(VIEW_CORNERS:%=$(1)/tagcache_%.lib) $(VIEW_CORNERS:%=$(1)/tagcache_%.spef) \
                $(VIEW_CORNERS:%=$(1)/tagcache_func_%.sdc) $(VIEW_CORNERS:%=$(1)/tagcache_shift_%.sdc) \
                $(1)/tagcache.lef

# view_rules FOLDER, database, logs, environment
define view_rules
$(1)/tagcache_%.lib: $(2) flow/views.tcl constraints/func.sdc
	@mkdir -p $(3)
	$(4) VIEW_MODE=func VIEW_CORNER=$$* VIEW_FOLDER=$(1) FLOW_IN=$$< \
	  $$(BACKEND_LAYOUT) flow/views.tcl > $(3)/views_$$*.log 2>&1 || (tail -20 $(3)/views_$$*.log; exit 1)

$(1)/tagcache_%.spef: $(1)/tagcache_%.lib
	@test -f $$@

$(1)/tagcache_func_%.sdc: $(1)/tagcache_%.lib
	@test -f $$@

$(1)/tagcache_shift_%.sdc: $(2) flow/views.tcl constraints/shift.sdc
	@mkdir -p $(3)
	$(4) VIEW_MODE=shift VIEW_CORNER=$$* VIEW_FOLDER=$(1) FLOW_IN=$$< \
	  $$(BACKEND_LAYOUT) flow/views.tcl > $(3)/views_shift_$$*.log 2>&1 || (tail -20 $(3)/views_shift_$$*.log; exit 1)

$(1)/tagcache.lef: $(1)/tagcache_TT.lib
	@test -f $$@
endef

$(eval $(call view_rules,$(VIEWS),$(BACKEND)/9_final.odb,$(BACKEND_LOGS)))

views: $(call VIEW_FILES,$(VIEWS)) $(BACKEND)/final.gds $(BACKEND)/final.v
	cp $(BACKEND)/final.gds $(VIEWS)/tagcache.gds
	cp $(BACKEND)/final.v $(VIEWS)/tagcache.v

# =============================================================================
# Pictures
# =============================================================================

# The routed layout from the GDS, and the track occupancy and the cells by
# unit from the DEF. The picture by unit is the README's and goes to runs/.
layout-images: $(BACKEND)/final.gds $(BACKEND)/final.def flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$(BACKEND)/final.gds -rd design=$(BACKEND)/final.def \
	  -rd lefs="$(GDS_LEFS)" -rd folder=$(BACKEND)/images \
	  > $(BACKEND_LOGS)/images.log 2>&1 || (tail -20 $(BACKEND_LOGS)/images.log; exit 1)
	cp $(BACKEND)/images/layout.png runs/layout.png

# =============================================================================
# Worst paths
# =============================================================================

# The ten worst setup endpoints of func at SS and the five worst hold
# endpoints of each mode at FF, each from a session of its own with that
# corner's parasitics. CLK_PERIOD (ps) times func at another core period
# from the same constraints, and PATHS_DB and PATHS_VIEWS name another
# revision's database and views, with the tables in a folder of their own.
CLK_PERIOD  ?=
PATHS_DB    ?= $(BACKEND)/9_final.odb
PATHS_VIEWS ?= $(VIEWS)
PATHS       := $(BACKEND_REPORTS)/worst_paths$(if $(CLK_PERIOD),_$(CLK_PERIOD))
PATHS_RUNS  := func_SS_max_10 func_FF_min_5 shift_FF_min_5

$(PATHS)/%.tsv: $(PATHS_DB) $(VIEW_CORNERS:%=$(PATHS_VIEWS)/tagcache_%.spef) flow/worst_paths.tcl \
                constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(PATHS)
	set -- $(subst _, ,$*); \
	  FLOW_IN=$(PATHS_DB) PATHS_SPEF=$(PATHS_VIEWS)/tagcache_$$2.spef CLK_PERIOD=$(CLK_PERIOD) \
	  PATHS_MODE=$$1 PATHS_CORNER=$$2 PATHS_CHECK=$$3 PATHS_COUNT=$$4 PATHS_OUT=$@ \
	  $(PATHS_TIMER) flow/worst_paths.tcl > $(PATHS)/$*.log 2>&1 || (tail -20 $(PATHS)/$*.log; exit 1)

# The same sessions for the worst path of each port group against its
# budget.
PORT_GROUPS := front=req_*,rsp_* dram=fetch_*,fill_*,drain_*,dram_link_up \
               apb=psel,penable,pwrite,paddr*,pwdata*,prdata*,pready,pslverr
PORT_RUNS   := func_SS_max_ports func_FF_min_ports

$(PATHS)/%_ports.tsv: $(PATHS_DB) $(VIEW_CORNERS:%=$(PATHS_VIEWS)/tagcache_%.spef) flow/worst_paths.tcl \
                      constraints/func.sdc
	@mkdir -p $(PATHS)
	set -- $(subst _, ,$*); \
	  FLOW_IN=$(PATHS_DB) PATHS_SPEF=$(PATHS_VIEWS)/tagcache_$$2.spef CLK_PERIOD=$(CLK_PERIOD) \
	  PATHS_MODE=$$1 PATHS_CORNER=$$2 PATHS_CHECK=$$3 PATHS_COUNT=1 PATHS_PORTS="$(PORT_GROUPS)" PATHS_OUT=$@ \
	  $(PATHS_TIMER) flow/worst_paths.tcl > $(PATHS)/$*_ports.log 2>&1 || (tail -20 $(PATHS)/$*_ports.log; exit 1)

worst-paths: $(PATHS_RUNS:%=$(PATHS)/%.tsv) $(PORT_RUNS:%=$(PATHS)/%.tsv) flow/worst_paths.py
	python3 flow/worst_paths.py $(PATHS_RUNS:%=$(PATHS)/%.tsv) $(PORT_RUNS:%=$(PATHS)/%.tsv) --finish $(BACKEND_REPORTS)/final_wns.rpt \
	  > $(PATHS)/worst_paths.rst
	cat $(PATHS)/worst_paths.rst

# =============================================================================
# Checks
# =============================================================================

# CHECK_DB and the log name let the same checks judge another revision.
CHECK_DB       ?= $(BACKEND)/9_final.odb
CLOCK_TREE_LOG ?= $(BACKEND_LOGS)/clock_tree.log

clock-tree: $(CHECK_DB)
	@mkdir -p $(dir $(CLOCK_TREE_LOG))
	$(BACKEND_TIMER) checks/clock_tree.tcl > $(CLOCK_TREE_LOG) 2>&1; \
	  status=$$?; grep '^clock_tree' $(CLOCK_TREE_LOG); exit $$status

vt-share: $(BACKEND)/final.v
	python3 checks/vt_share.py $<

m7-stripes: $(BACKEND)/final.def
	python3 checks/m7_stripes.py $<

# The kit ships cell models of its RVT flavor only. Every flavor of a cell
# has the same function, so the simulated copy of the netlist names the RVT
# twin of each LVT and SLVT cell. The models are read where they lie.
SCAN_SHIFT_NETLIST ?= $(BACKEND)/final.v
SCAN_SHIFT_DIR     ?= $(BACKEND)/scan_shift
STDCELL_MODELS  = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SRAM_MODELS     = macros/fakeram_256x128.sv macros/fakeram7_128x64.sv

scan-shift: $(SCAN_SHIFT_NETLIST) checks/scan_shift/scan_shift_tb.sv
	@test -n "$(STDCELL_MODELS)" || { echo "scan-shift: no cell models under $(PLATFORM_DIR)"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)
	sed -e 's/_ASAP7_75t_SL /_ASAP7_75t_R /' -e 's/_ASAP7_75t_L /_ASAP7_75t_R /' $< > $(SCAN_SHIFT_DIR)/netlist.v
	flops=$$(grep -c '^ *SDFH' $<); \
	  $(SCAN_SIMULATE) --top scan_shift_tb --cache $(SCAN_SHIFT_DIR)/cache \
	    $(addprefix -v ,$(STDCELL_MODELS)) $(SRAM_MODELS) $(SCAN_SHIFT_DIR)/netlist.v \
	    checks/scan_shift/scan_shift_tb.sv +flops=$$flops > $(SCAN_SHIFT_DIR)/run.log 2>&1; \
	  status=$$?; grep -v '^- ' $(SCAN_SHIFT_DIR)/run.log | tail -22; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/run.log

backend-checks: clock-tree vt-share m7-stripes scan-shift

clean-backend:
	rm -rf $(BACKEND)
