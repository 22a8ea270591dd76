# ============================================================================
# timing_model.tcl : Liberty model of the routed top, one corner
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)
suppress_message STA 1654

# Settings that make the timer time as sign-off's does, where the make
# include gives them.
if {[info exists ::env(HANDOFF_TIMER_SETTINGS)] && $::env(HANDOFF_TIMER_SETTINGS) ne ""} {
  source $::env(HANDOFF_TIMER_SETTINGS)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }

# The tiles are linked as their routed netlist, so the model holds no
# second abstraction of them.
read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design trs_top

set tiles [get_cells -filter "ref_name == trs_tile" *]
if {[llength $tiles] != 8} { error "expected 8 tile instances, found [llength $tiles]" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's and the tile's parasitics joined into one flat file, as flat
# timing reads them.
read_spef $::env(HANDOFF_FLAT_SPEF)

report_parasitic_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC comes without its driving cells, so that none is counted into
# the arcs from the inputs.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name trs_top $::env(HANDOFF_MODEL)

puts "HANDOFF TIMING MODEL FINISHED"
