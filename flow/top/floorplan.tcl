# ============================================================================
# floorplan.tcl : tile row, SRAM pairs and channel blockages
# ============================================================================

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The pin channel of an SRAM pair takes the 534 signal pins of both macros,
# their input and read-data registers and the pair's BIST comparators. At
# 12 um its tracks overflowed in global routing beside the pin edges, and
# at 16 um the two middle pairs, nearest the reload engine, still went a
# track over on a few gcell edges along the pins.
set strip_width     5.0
set max_tile_gap    10.0
set north_strip     5.0
set pin_channel     20.0
set pair_gap        12.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Macros by master, in the order of their array index
proc macros_by_index {master_name array_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    # Flat names may keep the escapes of the array index
    set pattern $array_name
    append pattern {\\?\[([0-9]+)}
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 1 "[$inst getName] has no ${array_name} index"
    }
    lappend found [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set tiles [macros_by_index trs_tile u_tile]
set srams [macros_by_index fakeram_256x128 u_sram]
if {[llength $tiles] != 8 || [llength $srams] != 8} {
  utl::error FLW 2 "expected 8 tiles and 8 SRAMs, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Tile row
# ---------------------------------------------------------------------------
# Macro placement snaps a tile to the tracks of its pins, by up to half a
# pitch, so each tile is placed from where the previous one landed, with a
# channel just under its limit. The east strip takes what is left, so a tile
# abstract of another size needs a die to match.
set tile_gap [expr {min(($die_width - 2 * $strip_width - 8 * $tile_width) / 7.0, $max_tile_gap - 0.05)}]
set tile_x   $strip_width
foreach tile $tiles {
  place_macro -macro_name [$tile getName] -location [list $tile_x $strip_width] -orientation R0
  set tile_x [expr {[[$tile getBBox] xMax] / double($dbu) + $tile_gap}]
}

set gaps {}
for {set index 1} {$index < 8} {incr index} {
  lappend gaps [expr {([[[lindex $tiles $index] getBBox] xMin] - [[[lindex $tiles [expr {$index - 1}]] getBBox] xMax]) / double($dbu)}]
}
set east_strip [expr {$die_width - [[[lindex $tiles end] getBBox] xMax] / double($dbu)}]
if {[tcl::mathfunc::max {*}$gaps] > $max_tile_gap || [tcl::mathfunc::min {*}$gaps] < 1.0
    || abs($east_strip - $strip_width) > 1.0} {
  utl::error FLW 3 [format "tile channels {%s} um and east strip %.3f um do not fit a %.3f um tile" \
    [join [lmap gap $gaps {format %.3f $gap}]] $east_strip $tile_width]
}

# ---------------------------------------------------------------------------
# SRAM pairs
# ---------------------------------------------------------------------------
# Each pair puts its pin edges face to face across a logic channel. The
# western macro is mirrored so that its pins, on the left edge of the
# master, look east. The row sits under the north strip, which leaves the
# band between it and the tiles to the spine and the table logic.
set pair_width [expr {2 * $sram_width + $pin_channel}]
set row_width  [expr {4 * $pair_width + 3 * $pair_gap}]
set row_x      [expr {($die_width - $row_width) / 2.0}]
set sram_y     [expr {$die_height - $north_strip - $sram_height}]

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$row_x + $pair * ($pair_width + $pair_gap)}]
  place_macro -macro_name [[lindex $srams [expr {2 * $pair}]] getName] \
    -location [list $pair_x $sram_y] -orientation MY
  place_macro -macro_name [[lindex $srams [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$pair_x + $sram_width + $pin_channel}] $sram_y] -orientation R0
}

foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------
for {set index 0} {$index < 7} {incr index} {
  set west_box [[lindex $tiles $index] getBBox]
  set east_box [[lindex $tiles [expr {$index + 1}]] getBBox]
  create_blockage -region [list \
    [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
    [expr {[$east_box xMin] / double($dbu)}] [expr {[$west_box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Receive bus across the channels
# ---------------------------------------------------------------------------
# Each receive bit crosses a channel straight from one tile's pin to the
# next one's. No cell may stand in a channel, and a repair buffer outside it
# would take the net up into the band and back, so these nets stay as they
# are.
set channel_nets 0
foreach net [$block getNets] {
  set tile_pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      incr tile_pins
    }
  }
  if {$tile_pins == 2 && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    incr channel_nets
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "%-24s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "tile channels {%s} um, east strip %.3f um, SRAM row from %.3f to %.3f um" \
  [join [lmap gap $gaps {format %.3f $gap}]] $east_strip $row_x [expr {$row_x + $row_width}]]
puts "$channel_nets receive nets cross the tile channels untouched"

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# Synchronizer stages stay plain flops, so that no chain starts or ends on
# the first stage of a crossing.
set ::scan_keep_pattern {(?i)sync}
source [file join [file dirname [info script]] .. common scan_swap.tcl]
