# ============================================================================
# pdn.tcl : supply grid from the bumps down to rails and macros
# ============================================================================

source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M8 carries a VDD and a VSS strap side by side under every bump row, and M9
# two of each under every column, so that each pad lands on its own net only.
define_pdn_grid -name core -voltage_domains CORE

# Rails and north band straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 2.196 -pitch 5.4 -offset 1.35

# M6 straps continue the tile's own M6 supply straps, so that they cross the
# tile channels at the same heights and leave the receive bus its tracks.
set tile_master [[ord::get_db] findMaster trs_tile]
set tile_y $core_y
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    set tile_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
    break
  }
}
set strap_centres {VDD {} VSS {}}
foreach mterm [$tile_master getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set m6_width [expr {[$box dy] / double($dbu)}]
        dict lappend strap_centres $net [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set vdd_centres [lsort -real [dict get $strap_centres VDD]]
set vss_centres [lsort -real [dict get $strap_centres VSS]]
set m6_pitch [expr {[lindex $vdd_centres 1] - [lindex $vdd_centres 0]}]
set vdd_first [expr {fmod($tile_y + [lindex $vdd_centres 0] - $core_y, $m6_pitch)}]
set vss_first [expr {fmod($tile_y + [lindex $vss_centres 0] - $core_y, $m6_pitch)}]

# The pair starts with whichever net lies the short way below the other.
set vss_to_vdd [expr {fmod($vdd_first - $vss_first + $m6_pitch, $m6_pitch)}]
if {$vss_to_vdd < $m6_pitch / 2.0} {
  set m6_first $vss_first
  set m6_gap   $vss_to_vdd
  set m6_net   GROUND
} else {
  set m6_first $vdd_first
  set m6_gap   [expr {$m6_pitch - $vss_to_vdd}]
  set m6_net   POWER
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_gap - $m6_width}] \
  -pitch $m6_pitch -offset $m6_first -starts_with $m6_net

# Straps over the whole die
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.675

# Strap offsets count from the core edge to the centre of the first strap.
# M9 straps end at their last M8 crossing, so one M8 pair runs beyond the
# last bump row to keep the whole pad over its strap.
set m8_offset [expr {$bumps::first_y - ($bumps::pair_spacing + $bumps::m8_width) / 2.0 - $core_y}]
set m8_pairs  [expr {int((($bumps::rows - 1) * $bumps::pitch + $bumps::strap_pitch) / $bumps::m8_pitch) + 1}]
set m9_pairs  [expr {int(($bumps::columns - 1) * $bumps::pitch / $bumps::strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width $bumps::m8_width -spacing $bumps::pair_spacing \
  -pitch $bumps::m8_pitch -offset $m8_offset -number_of_straps $m8_pairs -starts_with POWER
set m9_offset [expr {$bumps::first_x + [lindex [bumps::strap_offsets VDD] 0] - $core_x}]
add_pdn_stripe -grid core -layer M9 -width $bumps::m9_width -spacing $bumps::pair_spacing \
  -pitch $bumps::strap_pitch -offset $m9_offset -number_of_straps $m9_pairs -nets {VDD VDD VSS VSS}

# The generated vias between M6 and M7 and between M8 and M9 set their cuts
# closer than the rule deck allows, so their cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# The tile's supply pins are its M6 straps. Dense M7 over the tile crosses
# them, since no signal of the top may use M7 there. The core straps stop
# 1 um short of a tile, because an M5 strap that ended on a tile's corner
# left a notch too close to the tile's obstruction.
define_pdn_grid -name tile -macro -cells trs_tile -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.675
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# The SRAM supply pins run across the macro on M4.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
