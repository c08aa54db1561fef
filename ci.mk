# =============================================================================
# ci.mk
# Checks run on every landing
# =============================================================================

CI_DIR     = build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS   = place equivalence early check-floorplan

# The function checks and the flow run side by side. The flow's layout runs
# take 8 threads for a few minutes, so the function checks get 11.
CI_CORES   = 11

# Each step runs even when an earlier one failed. A failure listed in
# signoff/pending under the step's name is open, not failed.
.PHONY: ci ci-function ci-flow-steps
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results $(CI_DIR)/flow_results
	@$(MAKE) --no-print-directory ci-flow-steps > $(CI_DIR)/flow.log 2>&1 & \
	  flow=$$!; \
	  $(MAKE) --no-print-directory ci-function; echo "function $$?" >> $(CI_DIR)/results; \
	  wait $$flow; \
	  cat $(CI_DIR)/flow.log; cat $(CI_DIR)/flow_results >> $(CI_DIR)/results
	@python3 checks/summary.py $(CI_DIR)/results signoff/pending

ci-flow-steps:
	@for step in $(CI_STEPS); do \
	  $(MAKE) --no-print-directory $$step; echo "$$step $$?" >> $(CI_DIR)/flow_results; \
	done

ci-function:
	signoff run signoff/tagcache.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_DIR)/function

# =============================================================================
# Full sign-off
# =============================================================================

# Rebuilds the layout to GDS from the committed files and writes the worst
# path tables for the run's record, then runs the sign-off command and the
# project's own checks of what it does not measure.
SIGNOFF_DIR   = build/signoff/tagcache
SIGNOFF_CORES = 8
# --record writes the run's main figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS    = check-floorplan clock-tree vt-share m7-stripes scan-shift reset_check

.PHONY: signoff own-checks
signoff: gds views worst-paths
	signoff run signoff/tagcache.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); \
	  status=$$?; $(MAKE) --no-print-directory own-checks; exit $$(( status | $$? ))

own-checks:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/own
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(CI_DIR)/own; \
	done
	@python3 checks/spec_figures.py $(SIGNOFF_DIR)/report.json; echo "spec-figures $$?" >> $(CI_DIR)/own
	@python3 checks/summary.py $(CI_DIR)/own signoff/pending
