# =============================================================================
# tb.mk
# Testbench build and runs
# =============================================================================

FLOW_HOME     ?= /opt/orfs/flow

BENCH_DIR     := build/tb
BENCH_TOP     := tagcache_tb
BENCH_PERIOD  := 1.0416
BENCH_FILES   := tb/tc_ref_pkg.sv tb/tc_apb_master.sv tb/tc_dram_sched.sv tb/tagcache_tb.sv
BENCH_MACROS  := macros/fakeram_256x128.sv macros/fakeram7_128x64.sv
BENCH_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The design's files and the runs come from design.json, as sign-off reads them.
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_RUNS    := $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null | tr ' ' ':')
BENCH_SIM     := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Registers and memories without a reset start at random values, as in the
# netlist runs, so that a missing reset shows here first.
BENCH_START   ?= +verilator+rand+reset+2 +verilator+seed+1

.PHONY: bench bench-build

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MACROS)
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL files (design.json unreadable)"; exit 1; }
	@test -f "$(BENCH_CELLS)" || { echo "bench: no cell models at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Every run must end in BENCH PASS, the simulator's own closing lines aside.
# A run that fails stays listed in signoff/pending.
bench: $(BENCH_SIM)
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs (design.json unreadable)"; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  name=$$(echo $$run | tr ':' ',' | tr -d '+'); \
	  log=$(BENCH_DIR)/$$(echo $$name | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) $(BENCH_START) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf "%-24s %-4s %6.2f s  %s\n" $$name $$result $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
