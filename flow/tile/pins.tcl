# ============================================================================
# pins.tcl : tile pin placement by edge and bit
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_property $port name]
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Receive bus, west and east
# ----------------------------------------------------------------------------

# Bit i of rx_in and rx_out share one height, and the slots alternate between
# M4 and M6 so that neighbouring pins never share a layer. Valid sits in the
# middle slot, nearest to the eight clock gates that it enables. The pitch is
# the widest whole number of M4 tracks that puts every second slot on the
# M6 track grid and leaves 6 um of core at each end for the spine entry and
# the drive bank. The grid script sets its M6 straps between the M6 slots.
set tech       [[ord::get_db] getTech]
set m4_pitch   [[$tech findLayer M4] getPitch]
set m6_pitch   [[$tech findLayer M6] getPitch]
set bus_height [expr {[$core dy] - 2 * 6 * $dbu}]
set slot_count [llength [get_ports rx_in_*]]

set tracks [expr {$bus_height / ($slot_count - 1) / $m4_pitch}]
while {(2 * $tracks * $m4_pitch) % $m6_pitch != 0} {
  incr tracks -1
}
set bus_pitch [expr {$tracks * $m4_pitch / double($dbu)}]

set bus_inputs  [port_names rx_in_data*]
set bus_outputs [port_names rx_out_data*]
set bus_half    [expr {[llength $bus_inputs] / 2}]

set slot_inputs  [concat [lrange $bus_inputs 0 [expr {$bus_half - 1}]] rx_in_valid \
                    [lrange $bus_inputs $bus_half end]]
set slot_outputs [concat [lrange $bus_outputs 0 [expr {$bus_half - 1}]] rx_out_valid \
                    [lrange $bus_outputs $bus_half end]]
set bus_bottom   [expr {$height / 2.0 - $bus_half * $bus_pitch}]

for {set slot 0} {$slot < [llength $slot_inputs]} {incr slot} {
  set y     [expr {$bus_bottom + $slot * $bus_pitch}]
  set layer [expr {$slot % 2 ? "M6" : "M4"}]
  place_pin -pin_name [lindex $slot_inputs $slot]  -layer $layer -location [list 0 $y] \
    -force_to_die_boundary
  place_pin -pin_name [lindex $slot_outputs $slot] -layer $layer -location [list $width $y] \
    -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Element drive, south
# ----------------------------------------------------------------------------

# One pin per drive bit in element order from the west, spread over the core
# width so that each bank register can sit under its own pin.
set drive_pins  [port_names drv_out*]
set core_left   [expr {[$core xMin] / double($dbu)}]
set drive_pitch [expr {[$core dx] / double($dbu) / [llength $drive_pins]}]

set index 0
foreach name $drive_pins {
  set x [expr {$core_left + ($index + 0.5) * $drive_pitch}]
  place_pin -pin_name $name -layer M3 -location [list $x 0] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# Spine and clock, north centre
# ----------------------------------------------------------------------------

# Every port that is not on the bus or the drive edge goes north, grouped by
# interface, with clk in the middle of the row.
set north_order {
  scan_in* scan_en test_mode rst_n reload_index* reload_valid reload_data*
  fire_strobe fire_cycles* fire_half_period* leak_rate* cutoff over_limit scan_out*
}
set north_pins {}
foreach pattern $north_order {
  foreach name [port_names $pattern] {
    if {[lsearch -exact $north_pins $name] < 0} {
      lappend north_pins $name
    }
  }
}
foreach name [port_names *] {
  if {[regexp {^(rx_in_|rx_out_|drv_out|clk$)} $name]} {
    continue
  }
  if {[lsearch -exact $north_pins $name] < 0} {
    lappend north_pins $name
  }
}
set north_pins [linsert $north_pins [expr {[llength $north_pins] / 2}] clk]

set north_pitch 0.216
set north_left  [expr {($width - ([llength $north_pins] - 1) * $north_pitch) / 2.0}]

set index 0
foreach name $north_pins {
  set x [expr {$north_left + $index * $north_pitch}]
  place_pin -pin_name $name -layer M3 -location [list $x $height] -force_to_die_boundary
  incr index
}

puts [format "pins: %d bus slots at %.3f um from y = %.3f, %d drive pins at %.3f um, %d north pins from x = %.3f" \
  [llength $slot_inputs] $bus_pitch $bus_bottom [llength $drive_pins] $drive_pitch [llength $north_pins] $north_left]
