# ============================================================================
# pins.tcl : top ports beside the tile pins they serve
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set side_layer   M4
set bottom_layer M5
set top_layer    M5
set track_pitch  0.048
set track_offset 0.012
set side_size    {0.240 0.024}
set edge_size    {0.024 0.240}

proc on_track {value} {
  upvar 1 track_pitch pitch track_offset offset
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Tile pin on the same net as a port, if the port serves one tile
proc tile_pin_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set tile_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "trs_tile"} {
      lappend tile_pins $iterm
    }
  }
  if {[llength $tile_pins] == 1} {
    return [lindex $tile_pins 0]
  }
  return ""
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------------------
# Ports of the tile row
# ---------------------------------------------------------------------------
# Receive bus on the west and east edges at the height of the tile pin it
# meets, drive outputs on the south edge under their tile pin.
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig  [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  set pin [tile_pin_of $bterm]
  if {$pin ne "" && [string match rx_in_* $name]} {
    lassign [center_of $pin] x y
    place_pin -pin_name $name -layer $side_layer -location [list 0 [on_track $y]] \
      -pin_size $side_size -force_to_die_boundary
  } elseif {$pin ne "" && [string match rx_out_* $name]} {
    lassign [center_of $pin] x y
    place_pin -pin_name $name -layer $side_layer -location [list $die_width [on_track $y]] \
      -pin_size $side_size -force_to_die_boundary
  } elseif {$pin ne "" && [string match drv_out* $name]} {
    lassign [center_of $pin] x y
    place_pin -pin_name $name -layer $bottom_layer -location [list [on_track $x] 0] \
      -pin_size $edge_size -force_to_die_boundary
  } elseif {$pin ne "" && [string match scan_* $name]} {
    lassign [center_of $pin] x y
    place_pin -pin_name $name -layer $top_layer -location [list [on_track $x] $die_height] \
      -pin_size $edge_size -force_to_die_boundary
  } else {
    lappend north_ports $name
  }
}

# ---------------------------------------------------------------------------
# North ports
# ---------------------------------------------------------------------------
# The register port sits west of the SRAM row, with trigger and interlock
# between it and the row, next to the sequencer below the row's west end.
# The clock and reset sit over the middle gap of the row, the test controls
# and the top's own scan ports east of it.
set row_west $die_width
set row_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set row_west [expr {min($row_west, [$box xMin] / double($dbu))}]
    set row_east [expr {max($row_east, [$box xMax] / double($dbu))}]
  }
}
set row_middle [expr {($row_west + $row_east) / 2.0}]

set north_pitch 0.480
set west_group   [concat \
  [lsort -dictionary [lsearch -all -inline -regexp $north_ports {^(csr_|reg_)}]] \
  [lsort -dictionary [lsearch -all -inline -regexp $north_ports {^(trig_|ilk_)}]]]
set middle_group [lsort -dictionary [lsearch -all -inline -regexp $north_ports {^(clk|rst_n)$}]]
set east_group   [lsort -dictionary [lsearch -all -inline -regexp -not $north_ports {^(csr_|reg_|trig_|ilk_|clk$|rst_n$)}]]

set x [expr {$row_west - 4.0 - [llength $west_group] * $north_pitch}]
foreach name $west_group {
  place_pin -pin_name $name -layer $top_layer -location [list [on_track $x] $die_height] \
    -pin_size $edge_size -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

set x [expr {$row_middle - ([llength $middle_group] - 1) * $north_pitch / 2.0}]
foreach name $middle_group {
  place_pin -pin_name $name -layer $top_layer -location [list [on_track $x] $die_height] \
    -pin_size $edge_size -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

set x [expr {$row_east + 4.0}]
foreach name $east_group {
  place_pin -pin_name $name -layer $top_layer -location [list [on_track $x] $die_height] \
    -pin_size $edge_size -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

puts [format "north ports: %d west, %d middle, %d east of the SRAM row" \
  [llength $west_group] [llength $middle_group] [llength $east_group]]
