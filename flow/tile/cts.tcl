# ============================================================================
# cts.tcl : tile port budgets behind the tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here and the
# repair left out of the clock tree step is run against it.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(RESULTS_DIR)/1_2_yosys.sdc

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
