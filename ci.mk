# =============================================================================
# ci.mk
# Checks run on every landing
# =============================================================================

CI_DIR     = build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS   = place equivalence early early-1g check-floorplan

# The function checks and the flow run side by side. The flow's layout runs
# take 8 threads for a few minutes, so the function checks get 11.
CI_CORES   = 11

# Each step runs even when an earlier one failed. A failure listed in
# signoff/pending under the step's name is open, not failed.
.PHONY: ci ci-function ci-flow
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results $(CI_DIR)/flow_results
	@$(MAKE) --no-print-directory ci-flow > $(CI_DIR)/flow.log 2>&1 & \
	  flow=$$!; \
	  $(MAKE) --no-print-directory ci-function; echo "function $$?" >> $(CI_DIR)/results; \
	  wait $$flow; \
	  cat $(CI_DIR)/flow.log; cat $(CI_DIR)/flow_results >> $(CI_DIR)/results
	@python3 checks/summary.py $(CI_DIR)/results signoff/pending

ci-flow:
	@for step in $(CI_STEPS); do \
	  $(MAKE) --no-print-directory $$step; echo "$$step $$?" >> $(CI_DIR)/flow_results; \
	done

ci-function:
	signoff run signoff/tagcache.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_DIR)/function

# =============================================================================
# Full sign-off
# =============================================================================

# Rebuilds both revisions from the committed files, the 960 MHz layout to
# GDS and the 1.0 GHz ECO rounds on it, with their views and the worst path
# tables for the run's record. Then runs the sign-off command on each and
# the project's own checks of what it does not measure.
SIGNOFF_CORES = 8
# --record writes the run's main figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
LEVELS        = tagcache tagcache_1g
OWN_CHECKS    = check-floorplan clock-tree vt-share m7-stripes scan-shift reset_check \
                eco-frozen eco-equivalence eco-vt-share eco-m7-stripes eco-clock-tree eco-scan-shift view-timing

.PHONY: signoff signoff-levels own-checks
signoff: gds views worst-paths eco-gds eco-views eco-worst-paths
	$(MAKE) --no-print-directory signoff-levels; \
	  status=$$?; $(MAKE) --no-print-directory own-checks; exit $$(( status | $$? ))

# One level at a time, so that each run has the cores to itself.
signoff-levels:
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$level \
	    || status=1; \
	done; \
	exit $$status

own-checks:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/own
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(CI_DIR)/own; \
	done
	@for level in $(LEVELS); do \
	  python3 checks/spec_figures.py build/signoff/$$level/report.json; \
	  echo "spec-figures-$$level $$?" >> $(CI_DIR)/own; \
	done
	@python3 checks/summary.py $(CI_DIR)/own signoff/pending
