# ============================================================================
# constraints.tcl : mode constraints resolved on the routed top
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)
suppress_message STA 1654

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The tiles are read as their timing views, as sign-off reads them, so the
# clock arrival that the port budgets count from is the top's own.
define_corners {*}[dict keys $::env(HANDOFF_CORNER_LIBERTY)]
dict for {corner libraries} $::env(HANDOFF_CORNER_LIBERTY) {
  foreach library $libraries { read_liberty -corner $corner $library }
}

read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design trs_top
read_spef $::env(HANDOFF_TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets take the register nearest the mean clock arrival over
# every corner as their reference pin, once the tree is propagated.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(HANDOFF_SDC_OUT)

# The driving cell is written with the library of the first corner. It is
# named without it, as in the source SDC, so that each corner's own serves.
set stream [open $::env(HANDOFF_SDC_OUT)]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set stream [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $stream $text
close $stream

puts "HANDOFF CONSTRAINTS FINISHED"
