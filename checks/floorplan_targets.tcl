# ============================================================================
# floorplan_targets.tcl : routed utilization and tile footprint at the top
# ============================================================================

# Run in the router on a layout database or a tile DEF: LAYOUT_DB names it,
# DIE_FILE the file that holds the tile's die ("die WIDTH HEIGHT", written
# here at the tile and read at the top).

set tile_utilization_target    63.0
set tile_utilization_tolerance 3.0
set footprint_tolerance        0.001

set failed 0

proc verdict {name ok detail} {
  global failed
  if {$ok} {
    puts [format "  %-24s ok    %s" $name $detail]
  } else {
    puts [format "  %-24s FAIL  %s" $name $detail]
    set failed 1
  }
}

if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
  puts "FAIL  floorplan_targets: no layout database"
  exit 1
}
if {[file extension $::env(LAYOUT_DB)] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_def $::env(LAYOUT_DB)
} else {
  read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set level [$block getName]
puts "floorplan_targets: $level from [file tail $::env(LAYOUT_DB)]"

# ----------------------------------------------------------------------------
# Tile: utilization after routing
# ----------------------------------------------------------------------------

# Taps count, fill and decap do not.
if {$level eq "trs_tile"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]

  # A layout counts as routed once every signal net with two or more pins
  # has wires.
  set open 0
  set signal 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  set routed [expr {$signal > 0 && $open == 0}]
  set low  [expr {$tile_utilization_target - $tile_utilization_tolerance}]
  set high [expr {$tile_utilization_target + $tile_utilization_tolerance}]
  set detail [format "%.1f %% of the core, target %.0f +- %.0f %%" $utilization $tile_utilization_target $tile_utilization_tolerance]
  if {!$routed} {
    append detail ", not judged before routing ($open of $signal signal nets without wires)"
  }
  verdict utilization_routed [expr {$routed && $utilization >= $low && $utilization <= $high}] $detail

  if {[info exists ::env(DIE_FILE)]} {
    file mkdir [file dirname $::env(DIE_FILE)]
    set stream [open $::env(DIE_FILE) w]
    puts $stream [format "die %.4f %.4f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    close $stream
  }
}

# ----------------------------------------------------------------------------
# Top: tile footprint
# ----------------------------------------------------------------------------

# The channel and row checks of the floorplan measure the tile abstract, so
# the abstract must be the size of the tile's own die.
if {$level eq "trs_top"} {
  if {![info exists ::env(DIE_FILE)] || ![file exists $::env(DIE_FILE)]} {
    verdict tile_footprint 0 "no tile die measured (run the tile's check first)"
  } else {
    set stream [open $::env(DIE_FILE)]
    lassign [gets $stream] - tile_width tile_height
    close $stream
    set sizes {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq "trs_tile"} {
        lappend sizes [format "%.4f %.4f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
      }
    }
    set sizes [lsort -unique $sizes]
    set ok [expr {[llength $sizes] == 1}]
    if {$ok} {
      lassign [lindex $sizes 0] width height
      set ok [expr {abs($width - $tile_width) <= $footprint_tolerance && abs($height - $tile_height) <= $footprint_tolerance}]
    }
    verdict tile_footprint $ok "abstract {$sizes} um, tile die $tile_width x $tile_height um"
  }
}

if {$failed} {
  puts "FAIL  floorplan_targets $level"
  exit 1
}
puts "PASS  floorplan_targets $level"
exit 0
