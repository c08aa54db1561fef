# =============================================================================
# ci.mk
# Checks run on every landing
# =============================================================================

CI_DIR     = build/ci
CI_CORES   = 8
CI_CHECKS ?= lock,design,bench,mutants

# Each step runs even when an earlier one failed; the summary decides.
.PHONY: ci ci-function
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results
	@$(MAKE) --no-print-directory ci-function; echo "function $$?" >> $(CI_DIR)/results
	@$(MAKE) --no-print-directory ci-flow; echo "flow $$?" >> $(CI_DIR)/results
	@python3 checks/summary.py $(CI_DIR)/results

ci-function:
	signoff run signoff/tagcache.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_DIR)/function

# =============================================================================
# Full sign-off
# =============================================================================

# Rebuilds the layout to GDS from the committed files, then runs the sign-off
# command and the project's own checks of what it does not measure.
SIGNOFF_DIR   = build/signoff/tagcache
SIGNOFF_CORES = 8

.PHONY: signoff own-checks
signoff: gds
	signoff run signoff/tagcache.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR); \
	  status=$$?; $(MAKE) --no-print-directory own-checks; exit $$(( status | $$? ))

own-checks:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/own
	@for check in check-floorplan backend-checks reset_check; do \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(CI_DIR)/own; \
	done
	@python3 checks/spec_figures.py $(SIGNOFF_DIR)/report.json; echo "spec-figures $$?" >> $(CI_DIR)/own
	@python3 checks/summary.py $(CI_DIR)/own
