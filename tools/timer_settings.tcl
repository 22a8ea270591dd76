# ============================================================================
# timer_settings.tcl : laypnr's timer set as sign-off's timer times
# ============================================================================

# Sourced by the hand-off's model and view sessions (HANDOFF_TIMER_SETTINGS).
#
# laypnr times the inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not. On the routed top, rst_n
# reaches A2 and C1 of an OA222x2, and laypnr added 6.5 ps to that gate
# ("Inputs that switch together"), which put the models' rst_n setup arcs
# 5.6 ps above flat timing. The views are written with each input timed on
# its own, as sign-off times them.
set_joint_inputs 0
