# =============================================================================
# timing.mk
# Command line of the worst-path timing sessions
# =============================================================================

# Times one mode and corner of the routed database. Two threads, so that the
# three sessions can run side by side. No stage stamp counts this file.
PATHS_TIMER = laypnr -threads 2 -exit
