# ============================================================================
# final_report.tcl : port budgets for the final timing report
# ============================================================================

# The final report reads the constraints of the routing stage, whose port
# budgets count from the register picked after the clock tree. They are
# set again here on the extracted tile, as sign-off sets them.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source [file join [file dirname [info script]] .. common port_budgets.tcl]
anchor_port_budgets
