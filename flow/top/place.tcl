# ============================================================================
# place.tcl : spine stations over the middle of each half-row
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Station region, about eight times the area of a station's registers. Each
# station sends 128 reload bits to four tiles, and a region of 8 um height
# overflowed the horizontal tracks beside it in global routing.
set station_width   48.0
set station_height  14.0

# ---------------------------------------------------------------------------
# Tile row
# ---------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trs_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
set half_count [expr {[llength $tiles] / 2}]

# Tiles seen from an instance through its nets, one cell deep. Nets of more
# than 64 pins (clock, reset, scan enable) would join every cell to every
# tile, so they are left out.
proc tiles_near {inst tiles} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set index [lsearch -exact $tiles $neighbour]
      if {$index >= 0} {
        lappend found $index
      } elseif {$neighbour ne $inst && [[$neighbour getMaster] getType] ne "BLOCK"} {
        foreach far [$neighbour getITerms] {
          set far_net [$far getNet]
          if {$far_net eq "NULL" || [llength [$far_net getITerms]] > 64} {
            continue
          }
          foreach next [$far_net getITerms] {
            set index [lsearch -exact $tiles [$next getInst]]
            if {$index >= 0} {
              lappend found $index
            }
          }
        }
      }
    }
  }
  return [lsort -unique -integer $found]
}

# ---------------------------------------------------------------------------
# Station members
# ---------------------------------------------------------------------------
# A spine cell belongs to the station of the half-row whose tiles it reaches.
# The over-limit collection registers, which a tile output drives through
# at most one gate (the reset), stay out of the stations, so that each
# settles between its tile and the station and splits that run in two.
proc driven_by_tile {inst {depth 1}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] getName] eq "trs_tile"} {
        return 1
      }
      if {$depth > 0 && [[$source getMaster] getType] eq "CORE" && [driven_by_tile $source 0]} {
        return 1
      }
    }
  }
  return 0
}

set members {west {} east {}}
set collection 0
foreach inst [$block getInsts] {
  if {![string match *u_spine* [$inst getName]]} {
    continue
  }
  if {[driven_by_tile $inst]} {
    incr collection
    continue
  }
  set reached [tiles_near $inst $tiles]
  if {$reached eq ""} {
    continue
  }
  if {[lindex $reached end] < $half_count} {
    dict lappend members west $inst
  } elseif {[lindex $reached 0] >= $half_count} {
    dict lappend members east $inst
  }
}

# ---------------------------------------------------------------------------
# Station regions
# ---------------------------------------------------------------------------
foreach side {west east} first [list 0 $half_count] {
  set first_box [[lindex $tiles $first] getBBox]
  set last_box  [[lindex $tiles [expr {$first + $half_count - 1}]] getBBox]
  set middle [expr {([$first_box xMin] + [$last_box xMax]) / 2.0 / $dbu}]
  set bottom_dbu [$block getDieArea]
  set bottom_dbu [$bottom_dbu yMax]
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y >= [$first_box yMax] && $row_y < $bottom_dbu} {
      set bottom_dbu $row_y
    }
  }
  set bottom [expr {$bottom_dbu / double($dbu)}]

  set region [odb::dbRegion_create $block spine_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($middle - $station_width / 2.0) * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($middle + $station_width / 2.0) * $dbu)}] [expr {round(($bottom + $station_height) * $dbu)}]
  foreach inst [dict get $members $side] {
    $region addInst $inst
  }
  puts [format "spine %s station: %d cells in %.1f um wide at x %.1f um" \
    $side [llength [dict get $members $side]] $station_width $middle]
}
puts "$collection over-limit collection registers left free between the tiles and the stations"
