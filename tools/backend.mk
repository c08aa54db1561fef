# =============================================================================
# backend.mk
# Command lines of the clock tree and routing stages
# =============================================================================

# =============================================================================
# Layout
# =============================================================================

# Runs one stage script of flow/backend.mk, which reads FLOW_IN and writes
# FLOW_OUT. Four threads, because other runs share the machine.
BACKEND_LAYOUT = laypnr -threads 4 -exit

# =============================================================================
# Checks
# =============================================================================

# Runs a check script on a saved database: CHECK_DB names it.
BACKEND_TIMER  = CHECK_DB=$(CHECK_DB) laypnr -threads 4 -exit

# Scan shift simulation of the final netlist with the kit's cell models.
SCAN_SIMULATE  = poppy sim --threads 4 --build-threads 4 -timescale 1ns/1ps -nospecify
