# ============================================================================
# cts.tcl : SRAM clocks on the register tree, then repair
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

estimate_parasitics -placement

set register_pins {}
foreach clock_pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $clock_pin] is_macro]} {
    lappend register_pins $clock_pin
  }
}
set target {}
foreach scene $scenes {
  set total 0.0
  foreach clock_pin $register_pins {
    set total [expr {$total + [arrival_at $clock_pin $scene]}]
  }
  set mean [expr {$total / [llength $register_pins]}]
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
