# =============================================================================
# timing.mk
# Command line of the worst-path timing sessions
# =============================================================================

# Times one mode and corner of the routed database. Two threads, so that the
# three sessions can run side by side. No stage stamp counts this file.
PATHS_TIMER = laypnr -threads 2 -exit

# Times the flat block beside its timing model, one corner a session. Four
# threads, and the sessions run one at a time.
VIEW_TIMER  = laypnr -threads 4 -exit
