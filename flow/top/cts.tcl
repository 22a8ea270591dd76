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
# Each SRAM clock pin gets a buffer beside the nearest leaf buffer, driven
# from that leaf's own input, so that it is clocked with the registers of
# the leaf: the SRAM's 25 fF on the leaf itself would slow those registers.
# Most leaves are BUFx8. The SRAM's buffer is twice that, for the pin and
# the wire to it. Where the nearest leaf is far, the buffer goes to the pin
# and the long wire to its input, which the stronger tree buffer drives.
set sram_buffer BUFx16f_ASAP7_75t_L
set far_leaf    20.0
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
  if {$best > $far_leaf * $dbu} {
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  } else {
    $buffer setLocation {*}[$nearest getLocation]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  puts [format "clock tree: %s clocked from the input of leaf %s, %.1f um away" \
    [$inst getName] [$nearest getName] [expr {$best / double($dbu)}]]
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

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
