# ============================================================================
# place.tcl : receive registers fixed on their bus lines
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Register whose D is driven from a net, directly or through one gate (the
# valid register clears on reset).
proc bus_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {$depth > 0 && ![regexp {^(SDF|DFF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [bus_register [$output getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Rows and the cells already fixed in them
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows       [lsort -integer -index 0 $rows]
set row_bottom [lindex $rows 0 0]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set row_index [expr {([$box yMin] - $row_bottom) / $row_height}]
    lappend blocked($row_index) [list [$box xMin] [$box xMax]]
  }
}

# ----------------------------------------------------------------------------
# One register per bus slot
# ----------------------------------------------------------------------------

# Each register goes in the row under its pins, at the middle of the core,
# so that the wires to the west and east pins are equal and straight. It
# stays fixed through global placement only; legalization may then move it
# by a site or two.
set middle  [expr {([$core xMin] + [$core xMax]) / 2}]
set placed  0
set missing {}

foreach bterm [$block getBTerms] {
  if {![string match rx_in_* [$bterm getName]]} {
    continue
  }
  set register [bus_register [$bterm getNet] 1]
  if {$register eq ""} {
    lappend missing [$bterm getName]
    continue
  }
  set pin_box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_index [expr {int(round(($pin_y - $row_bottom - $row_height / 2.0) / $row_height))}]
  set row       [lindex $rows $row_index 1]
  set width     [[$register getMaster] getWidth]

  set x [expr {$middle - $width / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  if {[info exists blocked($row_index)]} {
    foreach span [lsort -integer -index 0 $blocked($row_index)] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x $right
      }
    }
  }
  lappend blocked($row_index) [list $x [expr {$x + $width}]]

  $register setOrient [$row getOrient]
  $register setLocation $x [lindex [$row getOrigin] 1]
  $register setPlacementStatus FIRM
  incr placed
}

if {[llength $missing] > 0} {
  utl::warn FLW 920 "place: no receive register found for [llength $missing] pins: [lrange $missing 0 7]"
}
puts "place: $placed receive registers fixed on their bus lines"
