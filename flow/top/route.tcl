# ============================================================================
# route.tcl : tile crossings and hold cells for routing
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Layer capacity
# ---------------------------------------------------------------------------
# The platform holds back a quarter of every layer for the detailed router.
# The last hot spots, at the foot of the SRAM pin channels where the hold
# cells of the SRAM inputs stand and at the SRAM corners, went over that by
# one track an edge, with free tracks left on every one, so 15% is held back
# here and the detailed router's own count decides.
set_global_routing_layer_adjustment M2-M7 0.15

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# Only supply straps of the top cross a tile. Below M7 the tile's own
# obstructions keep the router out; on M7 the capacity over each tile is
# taken away.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trs_tile"} {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -layer M7 -adjustment 1.0
}

# ---------------------------------------------------------------------------
# Hold cells
# ---------------------------------------------------------------------------
# The global route step bars DONT_USE_CELLS again just ahead of its repair,
# and the platform's pattern for weak cells takes the hold cells with it.
# The list is written out here cell by cell without them, so that the SRAM
# inputs are padded after global routing with the same cells as behind the
# tree.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7_75t_* $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
