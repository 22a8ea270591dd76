# ============================================================================
# cts.tcl : SRAM and tile clocks, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# True where a net hangs on the clk port through buffers alone, so that no
# clock gate and no other clock lies between
proc on_free_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Register leaves of the clk tree
# ---------------------------------------------------------------------------
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [on_free_clock $net]} {
    lappend leaves $driver
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The SRAMs are clocked early on purpose. Their inputs need 55 ps of hold
# with the derate, which took three to four hold cells on each of the 1,112
# inputs when the SRAMs were clocked with the registers, and crowded the pin
# channels. The read data has some 300 ps of setup slack and the inputs
# over 100 ps, so each SRAM pin is hung on the tree ahead of the mean
# register arrival, by the middle of the window that the specification
# gives each corner (50 to 150 ps at SS, 25 to 90 ps at FF).
# A tap one level up the tree moves the pin about 25 ps at FF but 50 ps at
# SS, so a tap aimed at the fast corner alone left two SRAMs 163 ps early at
# SS. The tap is chosen for the worst of both corners, each counted in
# halves of its window.
set sram_buffer  BUFx16f_ASAP7_75t_L
set scenes       [lmap scene [sta::scenes] {$scene name}]
set sram_advance [dict create [lindex $scenes 0] 100.0 [lindex $scenes end] 57.5]
set sram_margin  [dict create [lindex $scenes 0] 50.0 [lindex $scenes end] 32.5]

proc arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 41 "no clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Input nets of a leaf and of each buffer above it, nearest the leaf first
proc tree_nets_above {leaf} {
  set nets {}
  set inst $leaf
  for {set depth 0} {$depth < 6} {incr depth} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
  }
  return $nets
}

global tile_insertion register_pins macro_boxes tree_step tree_buffer leaf_buffer band_y
estimate_parasitics -placement

set register_pins {}
foreach clock_pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $clock_pin] is_macro]} {
    lappend register_pins $clock_pin
  }
}
proc register_mean_at {scene} {
  set total 0.0
  foreach clock_pin $::register_pins {
    set total [expr {$total + [arrival_at $clock_pin $scene]}]
  }
  return [expr {$total / [llength $::register_pins]}]
}

# ---------------------------------------------------------------------------
# Tile clock tree
# ---------------------------------------------------------------------------
# Wire delay is the same at both corners and a cell's is 1.7 times longer
# at SS, so two paths match at both corners only if they hold the same
# share of wire. The builder's branches to the tile pins held 45 to 75 ps
# of wire in 230 ps, far more than the tile's own tree and the register
# branches, and a tile aligned at SS landed up to 33 ps late at FF.
# The tile pins therefore get a tree of their own. A head beside the root
# drives buffers down the gap between the middle SRAMs to a split point in
# the band. From there a binary tree along the band, repeated every 95 um,
# gives the eight pins paths of the same wire and the same buffers, with a
# leaf buffer at each pin for the alignment on the routed top.
source $::env(TILE_INSERTION)
set head_buffer  BUFx12f_ASAP7_75t_L
set tree_buffer  BUFx12f_ASAP7_75t_L
set leaf_buffer  BUFx4f_ASAP7_75t_L
set tree_step    [expr {round(95.0 * $dbu)}]
set drop_step    [expr {round(120.0 * $dbu)}]
set slow_scene   [lindex $scenes 0]
set fast_scene   [lindex $scenes end]

proc new_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net named as an instance clashes with it in the written netlist, and
  # sign-off then times the net without its parasitics.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

proc pin_arrival {iterm scene} {
  return [arrival_at [get_pins [$iterm getName]] $scene]
}

# A node at the middle of its pins, with repeaters from its parent, then
# the two halves below it; a single pin gets its leaf buffer
proc tile_branch {pins input from_x name} {
  set xs [lmap pin $pins {lindex [centre_of [$pin getBBox]] 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set segments [expr {max(1, int(ceil(abs($x - $from_x) / double($::tree_step))))}]
  if {[llength $pins] == 1} {
    incr segments -1
  }
  set net $input
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set position [expr {$from_x + ($x - $from_x) * $segment / double($segments)}]
    set net [new_clock_buffer $::tree_buffer ${name}_$segment $position $::band_y $net]
  }
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    lassign [centre_of [$pin getBBox]] pin_x pin_y
    set leaf [new_clock_buffer $::leaf_buffer ${name}_leaf $pin_x [expr {$pin_y + 2 * [[ord::get_db_block] getDbUnitsPerMicron]}] $net]
    $pin connect $leaf
    return
  }
  set half [expr {[llength $pins] / 2}]
  tile_branch [lrange $pins 0 [expr {$half - 1}]] $net $x ${name}0
  tile_branch [lrange $pins $half end] $net $x ${name}1
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
                              [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}

set port_net [[$block findBTerm clk] getNet]
set root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  utl::error FLW 42 "no root buffer on the clk port"
}
lassign [centre_of [$root getBBox]] head_x head_y

set tile_pins {}
foreach name $::tile_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lappend tile_pins [list [lindex [centre_of [$pin getBBox]] 0] $pin]
}
set tile_pins [lmap pair [lsort -real -index 0 $tile_pins] {lindex $pair 1}]
lassign [centre_of [[lindex $tile_pins 0] getBBox]] pin_x pin_y
set band_y [expr {$pin_y + round(5.0 * $dbu)}]

# Head and drop to the split point
set net [new_clock_buffer $head_buffer tile_clock_head $head_x [expr {$head_y - 2 * $dbu}] $port_net]
set drops [expr {int(ceil(abs($head_y - $band_y) / double($drop_step)))}]
for {set drop 1} {$drop <= $drops} {incr drop} {
  set y [expr {$head_y + ($band_y - $head_y) * $drop / double($drops)}]
  if {$drop < $drops && [inside_macro $head_x $y]} {
    continue
  }
  set net [new_clock_buffer $head_buffer tile_clock_drop_$drop $head_x $y $net]
}
set split_net $net

tile_branch $tile_pins $split_net $head_x tile_clock_tree
estimate_parasitics -placement
foreach scene [list $slow_scene $fast_scene] {
  set total 0.0
  foreach pin $tile_pins {
    set total [expr {$total + [pin_arrival $pin $scene]}]
  }
  dict set tile_arrival $scene [expr {$total / [llength $tile_pins]}]
}

# ---------------------------------------------------------------------------
# Root delay
# ---------------------------------------------------------------------------
# The register tree's root takes the clock from the split point, so both
# trees share the head and the drop. Its feed makes a 140 um detour east
# along the band, climbs east of the SRAM row and comes back west along
# the north edge, and that wire stands for the wire of the tile's own
# tree. A buffer at each corner keeps the slew near that of the tree: the
# detour and climb in one piece, 206 um, reached 120 ps at FF. Delay
# buffers at the split point bring the registers to the tile pins' mean
# arrival plus the tile's insertion at SS.
set root_delay_buffer BUFx4f_ASAP7_75t_L
set root_detour       [expr {round(140.0 * $dbu)}]
set root_input        [$root findITerm A]
$root_input disconnect
set detour_net [new_clock_buffer $tree_buffer clock_root_detour [expr {$head_x + $root_detour}] $band_y $split_net]
set climb_net  [new_clock_buffer $tree_buffer clock_root_climb [expr {$head_x + $root_detour}] [expr {$head_y - 4 * $dbu}] $detour_net]
set feed_net   [new_clock_buffer $tree_buffer clock_root_feed $head_x [expr {$head_y - 4 * $dbu}] $climb_net]
$root_input connect $feed_net
set detour_input [get_pins clock_root_detour/A]
estimate_parasitics -placement
set register_aim [expr {[dict get $tile_arrival $slow_scene] + $::tile_insertion(SS,10)}]
set before       [register_mean_at $slow_scene]

proc add_root_delay {count master input location} {
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -buffer_cell $master -load_pins $input -location $location \
      -buffer_name clock_root_delay -net_name clock_root_delay
  }
  estimate_parasitics -placement
}

# One buffer first, to measure its delay
set split_location [list [expr {double($head_x) / $dbu}] [expr {double($band_y) / $dbu}]]
add_root_delay 1 $root_delay_buffer $detour_input $split_location
set mean [register_mean_at $slow_scene]
set step [expr {max($mean - $before, 5.0)}]
set delays [expr {1 + max(0, round(($register_aim - $mean) / $step))}]
add_root_delay [expr {$delays - 1}] $root_delay_buffer $detour_input $split_location
foreach scene [list $slow_scene $fast_scene] {
  puts [format "clock tree: tile pins at %.1f ps, registers at %.1f ps at %s, %d delay buffers at the root" \
    [dict get $tile_arrival $scene] [register_mean_at $scene] $scene $delays]
}

set target {}
foreach scene $scenes {
  set mean [register_mean_at $scene]
  dict set register_mean $scene $mean
  dict set target $scene [expr {$mean - [dict get $sram_advance $scene]}]
  puts [format "clock tree: registers at %.1f ps at %s, SRAM pins aimed at %.1f ps" \
    $mean $scene [dict get $target $scene]]
}

set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [centre_of [$pin getBBox]] pin_x pin_y

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [centre_of [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 40 "no register leaf of clk for [$inst getName]"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] "sram_clock_buffer_$index"]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net

  # The buffer delay is taken from the first tap and used to pick the last.
  set candidates [tree_nets_above $nearest]
  set input [$buffer findITerm A]
  set buffer_delay [dict create [lindex $scenes 0] 50.0 [lindex $scenes end] 25.0]
  foreach pass {first second} {
    set chosen ""
    set gap 0
    foreach net $candidates {
      set source [get_pins [[[driver_of $net] findITerm Y] getName]]
      set worst 0.0
      foreach scene $scenes {
        set at [expr {[arrival_at $source $scene] + [dict get $buffer_delay $scene]}]
        set off [expr {abs($at - [dict get $target $scene]) / [dict get $sram_margin $scene]}]
        set worst [expr {max($worst, $off)}]
        dict set source_arrival $net $scene [expr {$at - [dict get $buffer_delay $scene]}]
      }
      if {$chosen eq "" || $worst < $gap} {
        set chosen $net
        set gap $worst
      }
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $chosen
    estimate_parasitics -placement
    foreach scene $scenes {
      set pin_arrival [arrival_at [get_pins [$pin getName]] $scene]
      dict set buffer_delay $scene [expr {$pin_arrival - [dict get $source_arrival $chosen $scene]}]
      dict set pin_arrivals $scene $pin_arrival
    }
  }
  set report {}
  foreach scene $scenes {
    lappend report [format "%s %.1f ps against %.1f aimed" $scene \
      [dict get $pin_arrivals $scene] [dict get $target $scene]]
  }
  puts [format "clock tree: %s clocked from %s, %s, leaf %.1f um away" \
    [$inst getName] [$chosen getName] [join $report ", "] [expr {$best / double($dbu)}]]
  incr index
}

global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# and the repair left out of the clock tree step is run against them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(RESULTS_DIR)/1_2_yosys.sdc

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The platform bars every cell under x1 drive, the hold cells with it. The
# SRAM inputs need 55 ps of hold with the derate, and one hold cell there
# takes the place of two or three of the smallest buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The drive and receive outputs leave a tile's register through the tile's
# own output buffer and the top's port buffer. At the routed top they keep
# over 25 ps of hold at the fast corner, but the repairs on estimated wires
# turned the port buffers into delay cells and padded some 800 outputs,
# which cost the drive outputs 100 ps of setup.
# The receive inputs reach a tile pin whose own budget already holds against
# a zero minimum delay at that pin, so the port buffer only adds hold margin.
# The same repairs made those buffers weak hold cells, whose 170 ps edge at
# the tile pin costs 40 ps of the tile's setup, and tile 0, next to the west
# edge, missed setup by 14 ps.
# The port buffers and their nets are held here and freed after global
# routing, and the routed top is checked for hold at these ports.
set held_port_cells {}
foreach port [get_ports {drv_out[*] rx_out_data[*] rx_out_valid rx_in_data[*] rx_in_valid}] {
  set net [get_nets -of_objects $port]
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    lappend held_port_cells $cell
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
  }
}
puts "repair: [llength $held_port_cells] port buffers held"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
