# =============================================================================
# sim_reset.mk
# Four-state reset check in Poppy
# =============================================================================

# The RTL list comes from design.json, so that the check follows the design.
# The macro models are added here because the design list leaves them out.
RESET_CHECK_DIR    ?= build/reset_check
RESET_CHECK_TB     ?= tests/reset_x/tagcache_reset_tb.sv
RESET_CHECK_TOP    ?= tagcache_reset_tb
RESET_CHECK_MODELS ?= macros/fakeram_256x128.sv macros/fakeram7_128x64.sv
RESET_CHECK_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RESET_CHECK_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CHECK_SEED   ?= 1

.PHONY: reset_check
reset_check:
	@test -n "$(RESET_CHECK_RTL)" || { echo "reset_check: no RTL files (design.json unreadable)"; exit 1; }
	@test -f "$(RESET_CHECK_CELLS)" || { echo "reset_check: no cell models at $(RESET_CHECK_CELLS)"; exit 1; }
	mkdir -p $(RESET_CHECK_DIR)
	poppy sim --top $(RESET_CHECK_TOP) --seed $(RESET_CHECK_SEED) --threads 4 --build-threads 4 \
	  --cache $(RESET_CHECK_DIR)/cache -timescale 1ns/1ps -nospecify \
	  -v $(RESET_CHECK_CELLS) \
	  $(filter-out $(RESET_CHECK_MODELS),$(RESET_CHECK_RTL)) $(RESET_CHECK_MODELS) $(RESET_CHECK_TB) \
	  > $(RESET_CHECK_DIR)/reset_check.log 2>&1; \
	  status=$$?; \
	  grep -E "ERROR|RESET CHECK" $(RESET_CHECK_DIR)/reset_check.log | head -20; \
	  test $$status -eq 0 && grep -q "^RESET CHECK PASS" $(RESET_CHECK_DIR)/reset_check.log
