# ============================================================================
# clock_align.tcl : tile clock pins aligned on the routed top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Tile clock pins
# ---------------------------------------------------------------------------
# The tile pins have a tree of their own, built with the register tree and
# aimed on placement estimates, see cts.tcl. Here, on the routed top, root
# delay buffers and then delay buffers and sizes at each tile pin bring the
# tile's registers, at the pin arrival plus the tile's mean insertion,
# nearest the mean of the top's own registers at both corners. RVT and
# heavily loaded buffers slow more at SS than light LVT ones, so the leaf's
# master also trims the ratio of slow to fast delay.
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
global tile_insertion register_target slow_scene fast_scene extract_script tile_pins
source $::env(TILE_INSERTION)

set extract_script [file join [file dirname [info script]] extract.tcl]
set slow_scene   [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set fast_scene   [lindex [lmap scene [sta::scenes] {$scene name}] end]
set delay_buffer BUFx4f_ASAP7_75t_L
set step_delay   18.0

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

proc worst_need {pin} {
  lassign [needs_of $pin] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

# The router's own extraction read the top's clock nets 10 to 15% lighter
# than sign-off's, which put the tile pins 15 to 19 ps later at sign-off
# than here. The routed top is therefore extracted by the open tool that
# sign-off runs, with the same rules and via resistances, and read back.
proc extract_for_alignment {} {
  set folder [file join $::env(OBJECTS_DIR) clock_align]
  file mkdir $folder
  set ::env(EXTRACT_DEF)  [file join $folder routed.def]
  set ::env(EXTRACT_SPEF) [file join $folder routed.spef]
  write_def $::env(EXTRACT_DEF)
  exec $::env(ALIGN_EXTRACTOR) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::extract_script \
    >& [file join $folder extract.log]
  read_spef $::env(EXTRACT_SPEF)
}

proc route_changes {} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_for_alignment
}

set tile_pins [lmap tile [get_cells -filter "ref_name == trs_tile" *] {get_pins [get_full_name $tile]/clk}]

extract_for_alignment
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
# Root delay
# ---------------------------------------------------------------------------
# The tile pins' tree and the register tree part at the split point, so the
# tiles land within a few ps of each other and what is left is an offset
# common to all. Where the tiles are late, root delay buffers at the split
# point slow the registers until the tiles are early at both corners, since
# the tile leaves below can only be slowed. One buffer there was measured
# at 16.5 ps at SS and 9.2 ps at FF on the first routed top.
proc mean_offsets {} {
  set slow 0.0
  set fast 0.0
  foreach pin $::tile_pins {
    lassign [needs_of $pin] pin_slow pin_fast
    set slow [expr {$slow - $pin_slow / [llength $::tile_pins]}]
    set fast [expr {$fast - $pin_fast / [llength $::tile_pins]}]
  }
  return [list $slow $fast]
}

set cell_slow  16.5
set cell_fast  9.2
set split_x    [[[$block findInst tile_clock_head] getBBox] xMin]
set feed_input [get_pins clock_root_detour/A]
for {set round 1} {$round <= 2} {incr round} {
  lassign [mean_offsets] late_slow late_fast
  set cells [expr {int(ceil(max($late_slow / $cell_slow, $late_fast / $cell_fast)))}]
  puts [format "clock align: round %d tiles late by %.1f ps at SS and %.1f ps at FF, %d root delay buffers more" \
    $round $late_slow $late_fast [expr {max($cells, 0)}]]
  if {$cells <= 0} {
    break
  }
  global_route -start_incremental
  set feed [$block findITerm clock_root_detour/A]
  for {set added 0} {$added < $cells} {incr added} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $feed_input \
      -location [list [expr {double($split_x) / $dbu}] [expr {double([[$feed getBBox] yCenter]) / $dbu}]] \
      -buffer_name clock_root_delay -net_name clock_root_delay
  }
  route_changes
  set register_target(SS) [register_mean $slow_scene]
  set register_target(FF) [register_mean $fast_scene]
}

# ---------------------------------------------------------------------------
# Tile clock pins, whole buffers and sizes
# ---------------------------------------------------------------------------

# Buffers that serve one pin alone, nearest the pin first
proc leaf_cells_of {pin} {
  set cells {}
  set current $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $current] -filter "direction == output"]]
    if {![string match tile_clock_tree*_leaf [get_full_name $driver]] && ![string match tile_clock_delay* [get_full_name $driver]]} {
      break
    }
    lappend cells $driver
    set current [get_pins [get_full_name $driver]/A]
  }
  return $cells
}

set leaf_masters {}
foreach size {2 3 4 4f 5 6f 8 10 12f} {
  foreach flavour {L R} {
    lappend leaf_masters BUFx${size}_ASAP7_75t_$flavour
  }
}

for {set pass 1} {$pass <= 3} {incr pass} {
  # A delay buffer at each pin that is early at both corners
  global_route -start_incremental
  foreach pin $tile_pins {
    lassign [needs_of $pin] slow fast
    puts [format "clock align: pass %d %s needs %.1f ps at SS and %.1f ps at FF" $pass [get_full_name $pin] $slow $fast]
    if {$slow > 0.5 * $step_delay && $fast > 0.25 * $step_delay} {
      set iterm [$block findITerm [get_full_name $pin]]
      lassign [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yMax]] x y
      insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.0}]] \
        -buffer_name tile_clock_delay -net_name tile_clock_delay
    }
  }

  # Then each of those buffers in turn takes the master that keeps the
  # worse corner nearest
  foreach pin $tile_pins {
    foreach round {1 2} {
      foreach cell [leaf_cells_of $pin] {
        set best_master [get_property $cell ref_name]
        set best_need   [worst_need $pin]
        foreach master $leaf_masters {
          replace_cell $cell $master
          set need [worst_need $pin]
          if {$need < $best_need - 0.05} {
            set best_master $master
            set best_need   $need
          }
        }
        replace_cell $cell $best_master
      }
    }
  }
  route_changes
}

foreach pin $tile_pins {
  puts [format "clock align: %s short by %.1f ps at the slow corner and %.1f ps at the fast one, %d buffers" \
    [get_full_name $pin] {*}[needs_of $pin] [llength [leaf_cells_of $pin]]]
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
set margins [array get ::env SETUP_SLACK_MARGIN]
set ::env(SETUP_SLACK_MARGIN) 5
global_route -start_incremental
repair_timing_helper
route_changes
anchor_port_budgets
array unset ::env SETUP_SLACK_MARGIN
array set ::env $margins

# ---------------------------------------------------------------------------
# Trigger and interlock inputs
# ---------------------------------------------------------------------------
# These inputs have 360 ps at SS and none at FF, against registers that the
# tree may clock 25 ps after the mean, so a path can keep 20 ps of setup at
# SS and miss hold at FF, and the repair's hold cells, about 28 ps at SS,
# do not fit in it. Where such a path keeps less than 8 ps of either, each
# cell on it in turn takes the size and threshold of its own kind that
# leaves the most of the worse of the two, and a small buffer ahead of the
# register is tried the same way.
proc balance {endpoint} {
  return [expr {min([get_property $endpoint slack_min], [get_property $endpoint slack_max])}]
}

# Cells from the register's D back to the port
proc path_cells {endpoint} {
  set cells {}
  set current $endpoint
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction == output"]
    if {![llength $drivers]} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $::port_fanout [get_full_name $pin]]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 0} {
      break
    }
    lappend cells $cell
    set current [lindex $inputs 0]
  }
  return $cells
}

# Masters of the same function: the name up to the drive, any drive and threshold
proc kin_of {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9]} $master -> family]} {
    return $master
  }
  return [lsort -unique [lmap lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {get_name $lib_cell}]]
}

proc best_master {cell endpoint} {
  set chosen [get_property $cell ref_name]
  set best   [balance $endpoint]
  foreach master [kin_of $cell] {
    if {[string match *xp* $master] && ![string match HB* $master]} {
      continue
    }
    replace_cell $cell $master
    set value [balance $endpoint]
    if {$value > $best + 0.05} {
      set chosen $master
      set best   $value
    }
  }
  replace_cell $cell $chosen
  return $best
}

global port_fanout
set port_fanout {}
foreach pin [get_fanout -from [get_ports {trig_in ilk_in}]] {
  dict set port_fanout [get_full_name $pin] 1
}
set trimmed {}
foreach endpoint [get_fanout -from [get_ports {trig_in ilk_in}] -endpoints_only] {
  if {[balance $endpoint] < 8.0} {
    lappend trimmed $endpoint
  }
}
if {[llength $trimmed]} {
  global_route -start_incremental
  foreach endpoint $trimmed {
    set before [list [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
    set best [balance $endpoint]
    foreach round {1 2} {
      foreach cell [path_cells $endpoint] {
        set best [best_master $cell $endpoint]
      }
    }

    # A small buffer ahead of the register, kept only where it helps
    set iterm [$block findITerm [get_full_name $endpoint]]
    set location [list [expr {double([[$iterm getBBox] xCenter]) / $dbu}] [expr {double([[$iterm getBBox] yCenter]) / $dbu}]]
    set input_net [$iterm getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $endpoint -location $location \
      -buffer_name port_hold_trim -net_name port_hold_trim
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]]
    if {[best_master $buffer $endpoint] <= $best + 0.05} {
      set inst [$block findInst [get_full_name $buffer]]
      set output_net [[$inst findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    puts [format "clock align: %s hold %.1f and setup %.1f ps, now %.1f and %.1f ps" [get_full_name $endpoint] \
      {*}$before [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
  }
  route_changes
  anchor_port_budgets
}

foreach pin $tile_pins {
  puts [format "clock align: %s short by %.1f and %.1f ps after repair" [get_full_name $pin] {*}[needs_of $pin]]
}
report_worst_slack -max
report_worst_slack -min
