# ============================================================================
# extract.tcl : parasitics and netlist of a routed level
# ============================================================================

read_db $::env(HANDOFF_LAYOUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's rules hold one model, so the same extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

foreach spef $::env(HANDOFF_SPEF) { write_spef $spef }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and taps carry no logic and have no timing view.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}

write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)

puts "HANDOFF EXTRACTION FINISHED"
