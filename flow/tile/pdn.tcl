# ============================================================================
# pdn.tcl : tile power grid with M6 supply pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M6 straps between the bus pins
# ----------------------------------------------------------------------------

# The M6 bus pins are found on the west edge, and each strap pair is centred
# between two of them. A pair (2 x 0.288 um with 0.096 between, and 0.072 of
# wide-wire spacing on each side) closes 13 of the 0.064 um tracks. A period
# of four M6 bus pins (6.144 um at the 0.768 um bus pitch, 96 tracks) leaves
# about 86% of the tracks to the bus and the routing.
set m6_width   0.288
set m6_spacing 0.096

set m6_pins {}
foreach bterm [$block getBTerms] {
  if {![string match rx_in_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend m6_pins [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set m6_pins [lsort -real $m6_pins]
if {[llength $m6_pins] < 2} {
  utl::error FLW 910 "pdn: no M6 bus pins to set the straps by"
}
set m6_step   [expr {([lindex $m6_pins end] - [lindex $m6_pins 0]) / ([llength $m6_pins] - 1)}]
set m6_pitch  [expr {4 * $m6_step}]
set pair_mid  [expr {[lindex $m6_pins 0] + $m6_step / 2}]
set m6_first  [expr {$pair_mid - ($m6_spacing + $m6_width) / 2 - [$core yMin] / double($dbu)}]
set m6_offset [expr {fmod($m6_first, $m6_pitch)}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + $m6_pitch}]
}

# ----------------------------------------------------------------------------
# M5 straps
# ----------------------------------------------------------------------------

# The thin M1 and M2 rails carry most of the drop. With the clock tree built
# and 50 mW drawn at the typical corner (activity 0.3), the stock pitch of
# 5.4 um dropped 0.56% at the worst cell, over the tile's 0.45%, and half that
# pitch 0.29%, for 9% of the M5 tracks. Offsets give the centre of the first
# strap, here on an M5 track.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   2.7
set m5_track   0.048
set m5_centre  [expr {0.012 + round(([$core xMin] / double($dbu) + $m5_pitch / 2) / $m5_track) * $m5_track}]
set m5_offset  [expr {$m5_centre - [$core xMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

puts [format "pdn: M6 straps at %.3f um from %.3f, M5 straps at %.3f um from %.3f" \
  $m6_pitch $m6_offset $m5_pitch $m5_offset]
