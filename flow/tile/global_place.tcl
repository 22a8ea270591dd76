# ============================================================================
# global_place.tcl : tile regions released, scan chains stitched
# ============================================================================

set block [ord::get_db_block]

# Regions and fixed registers only steer global placement. Repair and the
# clock tree add cells that belong to no region, and legalization is left
# free to make room for them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set released 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "global place: regions removed, $released fixed registers released"

set ::scan_report $::env(RESULTS_DIR)/scan_chains.txt
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

estimate_parasitics -placement
