# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# Settings a level may give before sourcing this file: the chain indices k
# of scan_in[k] and scan_out[k], a pattern on flop names, the enable port,
# flops on one scan_en leaf, the buffer and inverter cells and a report file.
if {![info exists ::scan_chains]} {
  set ::scan_chains {}
  for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    lappend ::scan_chains $k
  }
}
foreach {name value} {
  scan_flop_pattern .*
  scan_enable_port  scan_en
  scan_segment      16
  scan_buffer       BUFx4f_ASAP7_75t_L
  scan_inverter     INVx3_ASAP7_75t_L
  scan_report       ""
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "scan stitch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Origin of the row nearest to a point, for cells placed beside a port.
proc scan_nearest_row {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

proc scan_pin {inst name} {
  return [$inst findITerm $name]
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the ties, buffers and inverters
# that drive it, back along their inputs.
proc scan_remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_unread $input
  }
}

proc scan_port_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shift order inside a group of flops: down the west half in bands of two
# rows, each band crossed in turn from each side, then up the east half the
# same way, so that both ends of the chain lie at the north.
proc scan_order {flops band} {
  set placed {}
  foreach inst $flops {
    lappend placed [concat [scan_centre $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set half   [expr {[llength $placed] / 2}]
  set order  {}
  foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set bands {}
    foreach item $part {
      dict lappend bands [expr {[lindex $item 1] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "west"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 2]
      }
      incr turn
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Flops and chains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [regexp -- $::scan_flop_pattern [$inst getName]]} {
    lappend flops [concat [scan_centre $inst] $inst]
  }
}
set flops       [lsort -integer -index 0 $flops]
set chain_count [llength $::scan_chains]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

# The flops are shared out in strips of equal count from west to east.
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * [llength $flops] / $chain_count}]
  set last  [expr {($c + 1) * [llength $flops] / $chain_count - 1}]
  set strip {}
  foreach item [lrange $flops $first $last] {
    lappend strip [lindex $item 2]
  }
  lappend chains [scan_order $strip [expr {2 * $row_height}]]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Every scan_segment flops of a chain share one leaf buffer at their centre.
# The leaves hang on the net behind the port buffer, so the repair that
# follows builds the tree above them. New nets never take the name of a
# cell, which a netlist reader refuses.
set enable_net [[$block findBTerm $::scan_enable_port] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable_net [scan_output_net [[lindex $loads 0] getInst] Y]
}

set leaf_count 0
foreach k $::scan_chains chain $chains {
  for {set first 0} {$first < [llength $chain]} {incr first $::scan_segment} {
    set segment [lrange $chain $first [expr {$first + $::scan_segment - 1}]]
    set x 0
    set y 0
    foreach inst $segment {
      lassign [scan_centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set x [expr {$x / [llength $segment]}]
    set y [expr {$y / [llength $segment] / $row_height * $row_height}]
    set name "scan_enable_leaf_${k}_[expr {$first / $::scan_segment}]"
    set leaf [scan_new_cell $::scan_buffer $name $x $y]
    [scan_pin $leaf A] connect $enable_net
    set leaf_net [odb::dbNet_create $block "scan_enable_${k}_[expr {$first / $::scan_segment}]"]
    [scan_pin $leaf Y] connect $leaf_net
    foreach inst $segment {
      [scan_pin $inst SE] connect $leaf_net
    }
    incr leaf_count
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# SDFH has QN only, so each link inverts: flop j of a chain holds the bit
# that entered j shifts earlier, complemented when j is odd (from 0). An odd
# chain ends in an inverter and an even one in a buffer, so scan_out[k]
# gives scan_in[k] unchanged after as many shifts as the chain is long.
if {$::scan_report ne ""} {
  file mkdir [file dirname $::scan_report]
  set report [open $::scan_report w]
}

foreach k $::scan_chains chain $chains {
  set in_port  [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]

  set in_net [$in_port getNet]
  if {$in_net eq "NULL" || [llength [$in_net getBTerms]] > 1} {
    if {$in_net ne "NULL"} {
      $in_port disconnect
    }
    set in_net [odb::dbNet_create $block "scan_in_chain_$k"]
    $in_port connect $in_net
  }
  lassign [scan_port_location $in_port] x y
  set in_buffer [scan_new_cell $::scan_buffer "scan_in_buffer_$k" $x [scan_nearest_row $y]]
  [scan_pin $in_buffer A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_link_$k"]
  [scan_pin $in_buffer Y] connect $previous

  foreach inst $chain {
    [scan_pin $inst SI] connect $previous
    set previous [scan_output_net $inst QN]
  }

  # The RTL ties the scan outputs low, and they may share one net by then.
  # Each gets a net of its own, and the tie and its buffers go once nothing
  # reads them.
  set tied_net [$out_port getNet]
  if {$tied_net ne "NULL"} {
    $out_port disconnect
    scan_remove_unread $tied_net
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$k"]
  $out_port connect $out_net
  set odd    [expr {[llength $chain] % 2}]
  set master [expr {$odd ? $::scan_inverter : $::scan_buffer}]
  lassign [scan_port_location $out_port] x y
  set out_cell [scan_new_cell $master "scan_out_driver_$k" $x [scan_nearest_row $y]]
  [scan_pin $out_cell A] connect $previous
  [scan_pin $out_cell Y] connect $out_net

  if {$::scan_report ne ""} {
    puts $report "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $chain] output [expr {$odd ? "inverter" : "buffer"}]"
    set position 0
    foreach inst $chain {
      puts $report "  $position [expr {$position % 2}] [$inst getName]"
      incr position
    }
  }
  puts "scan stitch: chain $k has [llength $chain] flops"
}

if {$::scan_report ne ""} {
  close $report
}

global_connect

puts "scan stitch: [llength $flops] flops in $chain_count chains, $leaf_count scan_en leaf buffers"
