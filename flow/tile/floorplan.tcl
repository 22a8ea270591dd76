# ============================================================================
# floorplan.tcl : tile scan swap and placement regions
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers and gates found from a net backwards, through at most depth
# levels of logic; the registers end each branch.
proc fanin_cells {net depth} {
  set cells {}
  if {$net eq "NULL"} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend cells $inst
    if {[is_register $inst] || $depth == 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend cells {*}[fanin_cells [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

# Registers whose D is reached from a net forwards through at most depth
# levels of logic.
proc fanout_registers {net depth} {
  set registers {}
  if {$net eq "NULL"} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    } elseif {$depth > 0} {
      lappend registers {*}[fanout_registers [output_net $inst] [expr {$depth - 1}]]
    }
  }
  return $registers
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

proc make_region {name insts box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

proc snap_rows {height row_height} {
  return [expr {int(ceil($height / double($row_height))) * $row_height}]
}

# Region of a gate, found forwards through the logic and memoized. A gate
# whose every path ends in registers of one region joins that region, and
# any other gate, or one that drives a port, stays free.
proc cell_region {inst} {
  if {[info exists ::region_of($inst)]} {
    return $::region_of($inst)
  }
  set ::region_of($inst) free
  set regions {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend regions free
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend regions [cell_region [$load getInst]]
      }
    }
  }
  set regions [lsort -unique $regions]
  set ::region_of($inst) [expr {[llength $regions] == 1 ? [lindex $regions 0] : "free"}]
  return $::region_of($inst)
}

# ----------------------------------------------------------------------------
# Members by connectivity and name
# ----------------------------------------------------------------------------

# The drive bank is what feeds drv_out within two levels of logic (the pair
# gate and its inverters), and the spine entry is every register loaded from
# a north input, with the over_limit register. Cluster registers are known
# by name and their logic by where it leads.
foreach port [get_ports drv_out*] {
  set bterm [$block findBTerm [get_property $port name]]
  foreach inst [fanin_cells [$bterm getNet] 2] {
    set ::region_of($inst) drive_bank
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rx_|drv_out|clk$|scan_en$|test_mode$)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [fanout_registers [$bterm getNet] 1]
  } else {
    set registers [fanin_cells [$bterm getNet] 1]
  }
  foreach inst $registers {
    if {[is_register $inst]} {
      set ::region_of($inst) spine_entry
    }
  }
}

# Instance names keep the escapes of the netlist, as in u_cluster\[3\].
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![info exists ::region_of($inst)]} {
    if {[regexp {cluster\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      set ::region_of($inst) cluster_$index
    } else {
      set ::region_of($inst) free
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lappend members([cell_region $inst]) $inst
}

set cluster_count 0
while {[info exists members(cluster_$cluster_count)]} {
  incr cluster_count
}

# ----------------------------------------------------------------------------
# Regions, south to north
# ----------------------------------------------------------------------------

# Regions are fences in global placement, so the free cells need room
# outside them: port buffers along every edge, the receive stage in a
# channel down the middle, and the shared logic in two free rows between
# clusters. The bank and the spine entry are filled to 60%, and the clusters
# share the rest of the height by cell area. The regions are released after
# global placement, leaving repair and the clock tree free.
set fill        0.60
set edge        [expr {round(1.5 * $dbu)}]
set middle      [expr {round(3.24 * $dbu)}]
set channel     [expr {2 * $row_height}]
set left        [expr {[$core xMin] + $edge}]
set right       [expr {[$core xMax] - $edge}]
set centre      [expr {([$core xMin] + [$core xMax]) / 2}]
set west_end    [expr {$centre - $middle / 2}]
set east_start  [expr {$centre + $middle / 2}]

set bank_bottom [expr {[$core yMin] + 3 * $row_height}]
set bank_height [snap_rows [expr {[cell_area $members(drive_bank)] / ($fill * ($right - $left))}] $row_height]
set bank_top    [expr {$bank_bottom + $bank_height}]
make_region drive_bank $members(drive_bank) [list $left $bank_bottom $right $bank_top]

set spine_top    [expr {[$core yMax] - 3 * $row_height}]
set spine_width  [expr {($right - $left) / 2}]
set spine_height [snap_rows [expr {[cell_area $members(spine_entry)] / ($fill * $spine_width)}] $row_height]
set spine_bottom [expr {$spine_top - $spine_height}]
set spine_left   [expr {$centre - $spine_width / 2}]
make_region spine_entry $members(spine_entry) \
  [list $spine_left $spine_bottom [expr {$spine_left + $spine_width}] $spine_top]

set cluster_area 0.0
for {set index 0} {$index < $cluster_count} {incr index} {
  set cluster_area [expr {$cluster_area + [cell_area $members(cluster_$index)]}]
}
set band_rows [expr {($spine_bottom - $bank_top - ($cluster_count + 1) * $channel) / $row_height}]

set top [expr {$spine_bottom - $channel}]
for {set index 0} {$index < $cluster_count} {incr index} {
  set rows   [expr {int($band_rows * [cell_area $members(cluster_$index)] / $cluster_area)}]
  set bottom [expr {$top - $rows * $row_height}]
  set region [make_region cluster_$index $members(cluster_$index) [list $left $bottom $west_end $top]]
  odb::dbBox_create $region $east_start $bottom $right $top
  set band_fill($index) [expr {[cell_area $members(cluster_$index)] / double(($right - $left - $middle) * ($top - $bottom))}]
  set top [expr {$bottom - $channel}]
}

puts [format "regions: bank %d cells in %.2f um, spine %d cells in %.2f um, %d clusters of %d cells\
  filled to %.0f%%, %d free cells of %.0f um2" [llength $members(drive_bank)] \
  [expr {$bank_height / double($dbu)}] [llength $members(spine_entry)] [expr {$spine_height / double($dbu)}] \
  $cluster_count [llength $members(cluster_0)] [expr {100 * $band_fill(0)}] [llength $members(free)] \
  [expr {[cell_area $members(free)] / double($dbu) / $dbu}]]
