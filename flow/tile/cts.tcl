# ============================================================================
# cts.tcl : tile scan order and repair behind the tree
# ============================================================================

# Scan links

set ::scan_report $::env(RESULTS_DIR)/scan_chains.txt
source [file join [file dirname [info script]] .. common scan_order.tcl]

# Port budgets

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here and the
# repair left out of the clock tree step is run against it.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(RESULTS_DIR)/1_2_yosys.sdc

# Repair

# The platform bars every cell under x1 drive, the hold cells with it. Most
# hold repair is at the north and receive inputs, whose budgets start at the
# mean clock arrival, and one hold cell there takes the place of two or three
# of the smallest buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
