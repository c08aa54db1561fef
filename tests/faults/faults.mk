# =============================================================================
# faults.mk
# Fault scripts on the final database of a build copy
# =============================================================================

.PHONY: plant-database

plant-database:
	@test -n "$(FAULT_SCRIPT)" || { echo "plant-database: no FAULT_SCRIPT"; exit 1; }
	$(BACKEND_TIMER) $(FAULT_SCRIPT)
