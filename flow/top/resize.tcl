# ============================================================================
# resize.tcl : top setup repair after placement buffering
# ============================================================================

# The placement stage of the flow repairs slew and load only. Setup is
# repaired here too, with ideal clocks, so that the clock tree starts from a
# placement that meets the period.
estimate_parasitics -placement
repair_timing_helper -setup
