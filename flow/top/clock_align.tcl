# ============================================================================
# clock_align.tcl : tile clock pins aligned on the routed top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Tile clock pins
# ---------------------------------------------------------------------------
# The tree builder reaches each tile pin ahead of the top's registers by the
# latest register latency of the tile's timing view, about 20 ps more than
# the mean, and its skew bound leaves the eight pins another 20 ps apart.
# Placement and global-route estimates price the trunks some 30% slower
# than extraction, more on the long nets near the root, so a pin balanced
# on them lands 10 to 20 ps off once routed. Each pin therefore gets delay
# buffers here, on the extracted routed top, until the tile's registers, at
# the pin arrival plus the tile's mean insertion, meet the mean of the top's
# own registers at the slow corner. The fast corner follows, since both
# trees are built of the same LVT buffers.
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
global tile_insertion register_target slow_scene fast_scene
source $::env(TILE_INSERTION)

set slow_scene   [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set fast_scene   [lindex [lmap scene [sta::scenes] {$scene name}] end]
set delay_buffer BUFx4f_ASAP7_75t_L
set step_delay   18.0
set fine_cells   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

proc arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 50 "no clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_mean {scene} {
  set total 0.0
  set count 0
  foreach clock_pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $clock_pin] is_macro]} {
      continue
    }
    set total [expr {$total + [arrival_at $clock_pin $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Mean tile insertion at a corner for the pin's own slew there, from the
# table that the tile's run wrote every 10 ps of slew
proc insertion_at {pin corner scene} {
  set slew [expr {min(max([get_property $pin slew_max_rise], 0.0), 39.9)}]
  set low  [expr {int($slew / 10) * 10}]
  set low_value  $::tile_insertion($corner,$low)
  set high_value $::tile_insertion($corner,[expr {$low + 10}])
  return [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / 10.0}]
}

# Delay that a tile pin still needs at each corner
proc needs_of {pin} {
  set needs {}
  foreach corner {SS FF} scene [list $::slow_scene $::fast_scene] {
    lappend needs [expr {$::register_target($corner) - [insertion_at $pin $corner $scene]
                         - [arrival_at $pin $scene]}]
  }
  return $needs
}

proc need_of {pin} {
  return [lindex [needs_of $pin] 0]
}

proc worst_need {pin} {
  lassign [needs_of $pin] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

proc delay_cell_of {pin} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[string match tile_clock_delay* [get_full_name $driver]]} {
    return $driver
  }
  return ""
}

proc route_changes {} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set tile_pins [lmap tile [get_cells -filter "ref_name == trs_tile" *] {get_pins [get_full_name $tile]/clk}]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set register_target(SS) [register_mean $slow_scene]
set register_target(FF) [register_mean $fast_scene]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree step taps each SRAM clock on placement estimates, which price a
# long tap wire slower than extraction. SRAMs 6 and 7, 55 to 60 um from
# their tap, came out 162 ps ahead of the registers at SS against a window
# of 50 to 150 ps. On the extracted top each SRAM clock buffer takes the
# number of delay buffers ahead of it that brings the worse of its two
# corners nearest the middle of the window, each counted in halves of it.
# This comes ahead of the tile pins, whose target is then measured again.
global sram_centre sram_half sram_step
set sram_centre {SS 100.0 FF 57.5}
set sram_half   {SS 50.0 FF 32.5}
set sram_step   [dict create SS $step_delay FF [expr {$step_delay * $register_target(FF) / $register_target(SS)}]]

proc sram_distance {pin {added 0.0}} {
  set worst 0.0
  foreach corner {SS FF} scene [list $::slow_scene $::fast_scene] {
    set advance [expr {$::register_target($corner) - [arrival_at $pin $scene] - $added * [dict get $::sram_step $corner]}]
    set off [expr {abs($advance - [dict get $::sram_centre $corner]) / [dict get $::sram_half $corner]}]
    set worst [expr {max($worst, $off)}]
  }
  return $worst
}

set sram_pins [lmap inst [get_cells -filter "ref_name == fakeram_256x128" *] {get_pins [get_full_name $inst]/clk}]
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  foreach pin $sram_pins {
    set best  0
    set least [sram_distance $pin]
    for {set count 1} {$count <= 4} {incr count} {
      set distance [sram_distance $pin $count]
      if {$distance < $least} {
        set best  $count
        set least $distance
      }
    }
    puts [format "clock align: round %d %s at %.2f of a half window, %.2f with %d buffers more" \
      $round [get_full_name $pin] [sram_distance $pin] $least $best]
    if {$best > 0} {
      lappend early $pin $best
    }
  }
  if {![llength $early]} {
    break
  }

  global_route -start_incremental
  foreach {pin count} $early {
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set input  [get_pins [get_full_name $driver]/A]
      set iterm  [$block findITerm [get_full_name $input]]
      insert_buffer -buffer_cell $delay_buffer -load_pins $input \
        -location [list [expr {double([[$iterm getBBox] xCenter]) / $dbu}] [expr {double([[$iterm getBBox] yCenter]) / $dbu}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    }
  }
  route_changes
}

foreach pin $sram_pins {
  set advances {}
  foreach corner {SS FF} scene [list $slow_scene $fast_scene] {
    lappend advances [expr {$register_target($corner) - [arrival_at $pin $scene]}]
  }
  puts [format "clock align: %s ahead of the registers by %.1f ps at SS and %.1f ps at FF" \
    [get_full_name $pin] {*}$advances]
}

set register_target(SS) [register_mean $slow_scene]
set register_target(FF) [register_mean $fast_scene]

# ---------------------------------------------------------------------------
# Tile clock pins, whole buffers
# ---------------------------------------------------------------------------

# Whole buffers first, while a pin is short by more than half of one
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach pin $tile_pins {
    set need [need_of $pin]
    puts [format "clock align: round %d %s needs %.1f ps" $round [get_full_name $pin] $need]
    if {$need > 0.5 * $step_delay} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }

  global_route -start_incremental
  foreach pin $short {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yMax]] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
      -buffer_name tile_clock_delay -net_name tile_clock_delay
  }
  route_changes
}

# Then the last buffer at each pin takes the size that keeps both corners
# nearest, since the fast corner does not follow the slow one exactly
global_route -start_incremental
foreach pin $tile_pins {
  set cell [delay_cell_of $pin]
  if {$cell eq ""} {
    continue
  }
  set best_master [get_property $cell ref_name]
  set best_need   [worst_need $pin]
  foreach master $fine_cells {
    replace_cell $cell $master
    set need [worst_need $pin]
    if {$need < $best_need} {
      set best_master $master
      set best_need   $need
    }
  }
  replace_cell $cell $best_master
}
route_changes

foreach pin $tile_pins {
  puts [format "clock align: %s short by %.1f ps at the slow corner and %.1f ps at the fast one" \
    [get_full_name $pin] {*}[needs_of $pin]]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common port_budgets.tcl]
anchor_port_budgets

# ---------------------------------------------------------------------------
# Repair on the routed top
# ---------------------------------------------------------------------------
# The hold repairs before routing saw the tile registers up to 40 ps early
# and padded some paths out of the tiles, such as over_limit into the
# stations, which then miss setup once the tiles are aligned. Setup and hold
# are repaired once more here on the extracted wires.
# On the first routed top the flow read the worst setup paths up to 7 ps
# better than sign-off, from the two extractions, so this repair keeps
# 5 ps of setup in hand.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set ::env(SETUP_SLACK_MARGIN) 5
global_route -start_incremental
repair_timing_helper
route_changes
set ::env(SETUP_SLACK_MARGIN) $setup_margin

foreach pin $tile_pins {
  puts [format "clock align: %s short by %.1f and %.1f ps after repair" [get_full_name $pin] {*}[needs_of $pin]]
}
anchor_port_budgets
report_worst_slack -max
report_worst_slack -min
