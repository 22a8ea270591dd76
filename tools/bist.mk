# ============================================================================
# bist.mk : simulator options for the BIST and bench runs
# ============================================================================

# Every run is pinned to four threads, because others share the machine.
SIMULATE_OPTIONS = --threads 4
