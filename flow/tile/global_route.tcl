# ============================================================================
# global_route.tcl : tile hold cells kept free for routed repair
# ============================================================================

# The global route step bars DONT_USE_CELLS again just ahead of its repair,
# and the platform's pattern for weak cells takes the hold cells with it.
# The list is written out here cell by cell without them, so that hold is
# padded after global routing with the same cells as behind the tree.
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
