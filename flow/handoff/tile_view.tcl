# ============================================================================
# tile_view.tcl : Liberty view of the routed tile, one corner
# ============================================================================

# Only the corner's own libraries are read: with several corners loaded,
# the fast view took the slow delays.
set_thread_count $::env(HANDOFF_THREADS)
suppress_message STA 1654

# Settings that make the timer time as sign-off's does, where the make
# include gives them.
if {[info exists ::env(HANDOFF_TIMER_SETTINGS)] && $::env(HANDOFF_TIMER_SETTINGS) ne ""} {
  source $::env(HANDOFF_TIMER_SETTINGS)
}

foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }

read_verilog $::env(HANDOFF_TILE_NETLIST)
link_design trs_tile

# The tile's parasitics are sign-off's, so that the view is the tile that
# flat timing reads.
read_spef $::env(HANDOFF_TILE_SPEF)
report_parasitic_annotation

# The tile's constraints without their port drivers, which a timing model
# would count into every arc.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name trs_tile $::env(HANDOFF_MODEL)

puts "HANDOFF TILE VIEW FINISHED"
