# ============================================================================
# final_report.tcl : resistance of the bump straps for the drop report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on them. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report reads the constraints of the routing stage, and the
# port budgets are set again on the extracted top, as sign-off sets them.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source [file join [file dirname [info script]] .. common port_budgets.tcl]
anchor_port_budgets
