# =============================================================================
# sim.mk
# Testbench runs in the four-state simulator
# =============================================================================

# Every run of tb/tb.mk once more in Poppy, in four states, with the design's
# registers unknown until reset, so that the bench's checks for unknown
# outputs have something to find. Variables BENCH_* come from tb/tb.mk.
BENCH_4STATE_DIR   ?= build/tb/4state
BENCH_4STATE_SEED  ?= 1
BENCH_4STATE_RUNS  ?= $(BENCH_RUNS)

.PHONY: bench-4state

bench-4state:
	@test -n "$(BENCH_RTL)" || { echo "bench-4state: no RTL files (design.json unreadable)"; exit 1; }
	@test -n "$(BENCH_4STATE_RUNS)" || { echo "bench-4state: no runs"; exit 1; }
	@test -f "$(BENCH_CELLS)" || { echo "bench-4state: no cell models at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_4STATE_DIR)
	@failed=0; \
	for run in $(BENCH_4STATE_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  name=$$(echo $$run | tr ':' ',' | tr -d '+'); \
	  log=$(BENCH_4STATE_DIR)/$$(echo $$name | tr ',=' '__').log; \
	  poppy sim --top $(BENCH_TOP) --seed $(BENCH_4STATE_SEED) --threads 4 --build-threads 4 \
	    --cache $(BENCH_4STATE_DIR)/cache -timescale 1ns/1ps -nospecify \
	    -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) \
	    $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf "%-24s %-4s\n" $$name $$result; \
	done; \
	exit $$failed
