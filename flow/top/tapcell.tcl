# ============================================================================
# tapcell.tcl : rows around the macros, taps in every row
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Rows around the macros
# ---------------------------------------------------------------------------
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 0.5

# ---------------------------------------------------------------------------
# No rows in the tile channels
# ---------------------------------------------------------------------------
# The channels carry no standard cells, taps and end caps included.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trs_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set tile_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tile_boxes]

set removed 0
for {set index 0} {$index < [llength $tile_boxes] - 1} {incr index} {
  set west_box [lindex $tile_boxes $index]
  set east_box [lindex $tile_boxes [expr {$index + 1}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin]
        && [$box yMax] > [$west_box yMin] && [$box yMin] < [$west_box yMax]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "removed $removed rows in the tile channels"

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# The rows of the west and east strips are under 5 um long. A small minimum
# row width keeps them, and their end caps are their taps.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 0.5
