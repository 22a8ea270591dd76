# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

# Run with OpenROAD on a DEF of either level:
#   DEF=build/.../3_place.def openroad -exit -no_init flow/check_floorplan.tcl
# CONFIG names the level's flow settings (default: from the DEF's design),
# and TILE_LEF a tile abstract other than the one that the settings name.

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set tile_count          8
set tile_gap_max        10.0
set strip_min           4.0
set strip_max           6.0
set sram_count          8
set sram_channel_min    10.0
set sram_centre_max     1.0
set pin_align_max       0.1
set drive_align_max     0.5
set top_routing_layer   M7
set tile_routing_layer  M6
set supply_only_layers  {M8 M9}
set tile_aspect         {2.3 2.9}
set tile_utilization    {0.50 0.70}
set tile_chains         8
set tile_chain_max      2100
set top_chain_clocks    {64 clk 65 clk 66 clk 67 clk 68 clk 69 clk 70 clk 71 reg_clk}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-34s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-34s %s" $name $detail]
  }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
# The settings are read through make, as the flow reads them.
proc flow_setting {config name} {
  global platform_dir
  set makefile "include $config\nprint:\n\t@echo \$($name)\n"
  return [string trim [exec make -s -f - print DESIGN_CONFIG=$config PLATFORM_DIR=$platform_dir << $makefile]]
}

# The design name is read from the DEF ahead of the libraries.
set def_file $::env(DEF)
set design ""
set stream [open $def_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*DESIGN\s+(\S+)} $line -> design]} {
    break
  }
}
close $stream
if {$design eq "trs_top"} {
  set level top
} elseif {$design eq "trs_tile"} {
  set level tile
} else {
  puts "FAIL  design                             $def_file holds no trs_top or trs_tile"
  puts "0 passed, 1 failed"
  exit 1
}
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$flow_dir/$level/config.mk"}]
set config [file normalize $config]

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [flow_setting $config ADDITIONAL_LEFS] {
  if {[info exists ::env(TILE_LEF)] && [file tail $lef] eq "trs_tile.lef"} {
    set lef $::env(TILE_LEF)
  }
  lappend lefs $lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc pin_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Centre of a port's first pin shape, its layer and the die edge it touches
proc port_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      return [concat [pin_centre $box] [[$box getTechLayer] getName] $side]
    }
  }
  return ""
}

# Centre of an instance pin in the layout
proc inst_pin_place {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [pin_centre [$iterm getBBox]]
}

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

proc array_index {inst name} {
  set pattern $name
  append pattern {\\?\[([0-9]+)}
  if {[regexp $pattern [$inst getName] -> index]} {
    return $index
  }
  return -1
}

# Standard cells and taps, without fill and decap
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {[string match CORE* [$master getType]] && ![regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------
# Buffers, inverters and lockup latches pass a chain or a clock through.
proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|DLL|DHL)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Loads of a net behind any buffers: instance pins and ports
proc loads_behind_buffers {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through $inst]} {
        lappend pending [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# Clock port behind the buffers, inverters and clock gates ahead of a pin
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_pin "NULL"
    foreach name {A CLK} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL"} {
        set clock_pin $iterm
        break
      }
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Scan flops from a scan input port to its output port, in shift order
proc trace_chain {in_name out_name} {
  global block
  set port [$block findBTerm $in_name]
  if {$port eq "NULL" || [$block findBTerm $out_name] eq "NULL" || [$port getNet] eq "NULL"} {
    return [list error "$in_name is not connected"]
  }
  set flops {}
  set net [$port getNet]
  while {1} {
    set next ""
    foreach load [loads_behind_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq $out_name} {
          return [list ok $flops]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      return [list error "$in_name stops after [llength $flops] flops"]
    }
    if {[lsearch -exact $flops $next] >= 0} {
      return [list error "$in_name loops at [$next getName]"]
    }
    lappend flops $next
    set net [output_net $next]
  }
}

# ---------------------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------------------
set max_layer [flow_setting $config MAX_ROUTING_LAYER]
set wanted_layer [expr {$level eq "top" ? $top_routing_layer : $tile_routing_layer}]
check routing/top_layer [expr {$max_layer eq $wanted_layer}] "MAX_ROUTING_LAYER $max_layer, target $wanted_layer"

set tech [ord::get_db_tech]
set wanted_level [[$tech findLayer $wanted_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set place [port_place $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$place ne "" && [[$tech findLayer [lindex $place 2]] getRoutingLevel] > $wanted_level} {
    lappend high_pins [$bterm getName]
  }
}
check routing/port_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] ports above $wanted_layer [lrange $high_pins 0 3]"

# Routed signal segments are read from the DEF text: layer and end points.
proc routed_segments {def_file layers} {
  set segments {}
  set stream [open $def_file]
  set in_nets 0
  set net ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    if {![regexp {(?:ROUTED|NEW)\s+(M[0-9])\s+(.*)$} $line -> layer points] || $layer ni $layers} {
      continue
    }
    # A patch (RECT) holds offsets, not points.
    regsub {\s+RECT\s.*$} $points {} points
    set coordinates {}
    foreach {- x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)} $points] {
      if {$x eq "*"} {
        set x [lindex $coordinates end-1]
      }
      if {$y eq "*"} {
        set y [lindex $coordinates end]
      }
      lappend coordinates $x $y
    }
    lappend segments [list $net $layer {*}[lrange $coordinates 0 1] {*}[lrange $coordinates end-1 end]]
  }
  close $stream
  return $segments
}

set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $wanted_level} {
    lappend above [$layer getName]
  }
}
set high_wires [lsort -unique [lmap segment [routed_segments $def_file $above] {lindex $segment 0}]]
check routing/signal_wires [expr {[llength $high_wires] == 0}] "[llength $high_wires] signal nets above $wanted_layer"

set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[is_standard_cell $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
check placement/placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]

# ---------------------------------------------------------------------------
# Tile level
# ---------------------------------------------------------------------------
if {$level eq "tile"} {
  set aspect [expr {[um [$die dy]] / [um [$die dx]]}]
  check tile/aspect [expr {$aspect >= [lindex $tile_aspect 0] && $aspect <= [lindex $tile_aspect 1]}] \
    [format "height / width %.2f, long side north-south" $aspect]
  check tile/utilization \
    [expr {$utilization >= [lindex $tile_utilization 0] && $utilization <= [lindex $tile_utilization 1]}] \
    [format "%.1f %% of the core" [expr {100 * $utilization}]]

  set wrong {}
  set misaligned {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [port_place $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$place eq ""} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign $place x y layer side
    set wanted [expr {[string match rx_in_* $name] ? "west" : [string match rx_out_* $name] ? "east" : \
                      [string match drv_out* $name] ? "south" : "north"}]
    if {$side ne $wanted} {
      lappend wrong "$name $side"
    }
    if {[string match rx_in_* $name]} {
      set partner [port_place [$block findBTerm [string map {rx_in_ rx_out_} $name]]]
      if {$partner eq "" || abs([lindex $partner 1] - $y) > $pin_align_max} {
        lappend misaligned $name
      }
    }
  }
  check tile/pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their side [lrange $wrong 0 3]"
  check tile/receive_bus_straight [expr {[llength $misaligned] == 0}] \
    "[llength $misaligned] rx_in bits not level with their rx_out bit [lrange $misaligned 0 3]"
  set clock [port_place [$block findBTerm clk]]
  set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  check tile/clock_pin [expr {$clock ne "" && abs([lindex $clock 0] - $centre) <= 0.1 * [um [$die dx]]}] \
    "clk at x [lindex $clock 0], centre $centre"

  set lengths {}
  set errors {}
  for {set k 0} {$k < $tile_chains} {incr k} {
    lassign [trace_chain "scan_in\[$k\]" "scan_out\[$k\]"] status result
    if {$status ne "ok"} {
      lappend errors $result
      continue
    }
    lappend lengths [llength $result]
    set clocks [lsort -unique [lmap flop $result {clock_port [[$flop findITerm CLK] getNet]}]]
    if {[llength $clocks] != 1 || [llength $result] > $tile_chain_max} {
      lappend errors "chain $k: [llength $result] flops on [join $clocks ,]"
    }
  }
  check scan/chains [expr {[llength $errors] == 0}] "lengths {$lengths} [lrange $errors 0 2]"
}

# ---------------------------------------------------------------------------
# Top level: tile row
# ---------------------------------------------------------------------------
if {$level eq "top"} {
  set tiles [macros_of trs_tile]
  set srams [macros_of fakeram_256x128]
  check top/tile_count [expr {[llength $tiles] == $tile_count}] "[llength $tiles] tiles"

  set order [lmap tile $tiles {array_index $tile u_tile}]
  set rows [lsort -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
  set orients [lsort -unique [lmap tile $tiles {$tile getOrient}]]
  check top/tile_row [expr {[llength $rows] == 1 && $order eq [lsort -integer $order]}] \
    "rows at y {[lmap y $rows {um $y}]}, west to east u_tile {$order}"
  check top/tile_orientation [expr {$orients eq "R0"}] "orientations {$orients}"

  set gaps {}
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west_box [[lindex $tiles [expr {$index - 1}]] getBBox]
    set east_box [[lindex $tiles $index] getBBox]
    lappend gaps [format %.3f [um [expr {[$east_box xMin] - [$west_box xMax]}]]]
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  check top/tile_channels [expr {$widest <= $tile_gap_max + 0.0005 && [tcl::mathfunc::min {*}$gaps] > 0}] \
    "channels {$gaps} um, at most $tile_gap_max"

  set first_box [[lindex $tiles 0] getBBox]
  set last_box  [[lindex $tiles end] getBBox]
  set strips [list \
    south [um [expr {[$first_box yMin] - [$die yMin]}]] \
    west  [um [expr {[$first_box xMin] - [$die xMin]}]] \
    east  [um [expr {[$die xMax] - [$last_box xMax]}]]]
  set narrow {}
  dict for {side width} $strips {
    if {$width < $strip_min || $width > $strip_max} {
      lappend narrow $side
    }
  }
  check top/strips [expr {[llength $narrow] == 0}] \
    "strip widths [dict map {side width} $strips {format %.3f $width}] um"

  # -------------------------------------------------------------------------
  # Top level: keep-outs
  # -------------------------------------------------------------------------
  set channels {}
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west_box [[lindex $tiles [expr {$index - 1}]] getBBox]
    set east_box [[lindex $tiles $index] getBBox]
    lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  }
  set open_channels 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      incr open_channels
    }
  }
  check top/channel_blockages [expr {$open_channels == 0}] "$open_channels of [llength $channels] channels without a placement blockage"

  set intruders {}
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout [concat $channels [lmap tile $tiles {
        set tile_box [$tile getBBox]
        list [$tile_box xMin] [$tile_box yMin] [$tile_box xMax] [$tile_box yMax]}]] {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  check top/tile_keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in a tile or its channel [lrange $intruders 0 3]"

  # The tiles obstruct M1 to M6 themselves, so only M7 can carry a signal
  # of the top across one.
  set crossing {}
  foreach segment [routed_segments $def_file $top_routing_layer] {
    lassign $segment net layer x0 y0 x1 y1
    foreach tile $tiles {
      set box [$tile getBBox]
      if {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]
          && max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
        lappend crossing $net
        break
      }
    }
  }
  set crossing [lsort -unique $crossing]
  check top/tile_crossing [expr {[llength $crossing] == 0}] \
    "[llength $crossing] signal nets on $top_routing_layer over a tile [lrange $crossing 0 3]"

  # -------------------------------------------------------------------------
  # Top level: SRAM row
  # -------------------------------------------------------------------------
  check top/sram_count [expr {[llength $srams] == $sram_count}] "[llength $srams] SRAMs"
  set rows [lsort -unique [lmap sram $srams {[$sram getBBox] yMin}]]
  set upright [expr {[lsort -unique [lmap sram $srams {expr {[$sram getOrient] in {R0 MY}}}]] eq 1}]
  set north [expr {[llength $rows] == 1 && [lindex $rows 0] >= [$first_box yMax]}]
  check top/sram_row [expr {$north && $upright}] \
    "rows at y {[lmap y $rows {um $y}]}, orientations {[lmap sram $srams {$sram getOrient}]}"

  set west [[lindex $srams 0] getBBox]
  set east [[lindex $srams end] getBBox]
  set offset [um [expr {([$west xMin] + [$east xMax] - [$die xMin] - [$die xMax]) / 2}]]
  check top/sram_centred [expr {abs($offset) <= $sram_centre_max}] [format "row centre %.3f um off the die centre" $offset]

  set pair_faults {}
  set pair_channels {}
  for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
    set left  [lindex $srams [expr {2 * $pair}]]
    set right [lindex $srams [expr {2 * $pair + 1}]]
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    lappend pair_channels [format %.2f $channel]
    # Pins on the master's left edge face east only when mirrored
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || $channel < $sram_channel_min} {
      lappend pair_faults "[$left getName] [$left getOrient] / [$right getName] [$right getOrient]"
    }
  }
  check top/sram_pairs [expr {[llength $pair_faults] == 0}] \
    "pin channels {$pair_channels} um, at least $sram_channel_min [lrange $pair_faults 0 1]"

  # -------------------------------------------------------------------------
  # Top level: ports
  # -------------------------------------------------------------------------
  # Receive ports are level with the tile pin that they meet, drive ports
  # under theirs, and the rest on the north edge.
  set drive_width [llength [lsearch -all [lmap mterm [[[lindex $tiles 0] getMaster] getMTerms] {$mterm getName}] drv_out*]]
  set faults {}
  set buffer_faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [port_place $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$place eq ""} {
      lappend faults "$name unplaced"
      continue
    }
    lassign $place x y layer side
    set tile_pin ""
    if {[regexp {^rx_in_(.*)$} $name -> bit]} {
      set wanted west
      set tile_pin [inst_pin_place [lindex $tiles 0] $name]
      set delta [expr {$tile_pin eq "" ? 1e9 : abs([lindex $tile_pin 1] - $y)}]
      set limit $pin_align_max
    } elseif {[regexp {^rx_out_(.*)$} $name -> bit]} {
      set wanted east
      set tile_pin [inst_pin_place [lindex $tiles end] $name]
      set delta [expr {$tile_pin eq "" ? 1e9 : abs([lindex $tile_pin 1] - $y)}]
      set limit $pin_align_max
    } elseif {[regexp {^drv_out\[([0-9]+)\]$} $name -> bit]} {
      set wanted south
      set tile [lindex $tiles [expr {$bit / $drive_width}]]
      set tile_pin [inst_pin_place $tile "drv_out\[[expr {$bit % $drive_width}]\]"]
      set delta [expr {$tile_pin eq "" ? 1e9 : abs([lindex $tile_pin 0] - $x)}]
      set limit $drive_align_max
    } else {
      set wanted north
      set delta 0
      set limit 0
    }
    if {$side ne $wanted || $delta > $limit} {
      lappend faults "$name $side [format %.3f $delta]"
    }

    # The buffer at a port of the tile row lies in the strip beside it
    if {$wanted ne "north" && [$bterm getNet] ne "NULL"} {
      set in_strip 0
      foreach iterm [[$bterm getNet] getITerms] {
        set cell [$iterm getInst]
        set box [$cell getBBox]
        if {[is_standard_cell $cell] && ($wanted eq "west" ? [$box xMax] <= [$first_box xMin] :
            $wanted eq "east" ? [$box xMin] >= [$last_box xMax] : [$box yMax] <= [$first_box yMin])} {
          set in_strip 1
        }
      }
      if {!$in_strip} {
        lappend buffer_faults $name
      }
    }
  }
  check top/pin_sides [expr {[llength $faults] == 0}] "[llength $faults] ports off side or pin [lrange $faults 0 3]"
  check top/port_buffers [expr {[llength $buffer_faults] == 0}] \
    "[llength $buffer_faults] row ports without a cell in their strip [lrange $buffer_faults 0 3]"

  # -------------------------------------------------------------------------
  # Top level: supply layers and utilization
  # -------------------------------------------------------------------------
  set signal_supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $supply_only_layers} {
          lappend signal_supply_layers [$net getName]
        }
      }
    }
  }
  check routing/supply_only [expr {[llength $signal_supply_layers] == 0}] \
    "[llength $signal_supply_layers] signal nets on $supply_only_layers"

  set macro_area 0.0
  foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set density [flow_setting $config PLACE_DENSITY]
  set free_density [expr {($cell_area - $macro_area) / ($core_area - $macro_area)}]
  check top/utilization [expr {$free_density <= $density}] \
    [format "%.1f %% with macros, standard cells %.1f %% of the free core (placement density %s)" \
      [expr {100 * $utilization}] [expr {100 * $free_density}] $density]

  # -------------------------------------------------------------------------
  # Top level: scan
  # -------------------------------------------------------------------------
  # Tile chains pass straight to the ports, the top's own chains each keep
  # to one clock.
  set errors {}
  for {set tile_index 0} {$tile_index < [llength $tiles]} {incr tile_index} {
    set tile [lindex $tiles $tile_index]
    for {set k 0} {$k < 8} {incr k} {
      set chain [expr {8 * $tile_index + $k}]
      set in_port  [$block findBTerm "scan_in\[$chain\]"]
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      set tile_in  [$tile findITerm "scan_in\[$k\]"]
      set tile_out [$tile findITerm "scan_out\[$k\]"]
      if {"NULL" in [list $in_port $out_port $tile_in $tile_out]} {
        lappend errors "chain $chain has no port or tile pin"
        continue
      }
      if {[$in_port getNet] eq "NULL" || [lsearch -exact [loads_behind_buffers [$in_port getNet]] $tile_in] < 0} {
        lappend errors "scan_in\[$chain\]"
      }
      if {[$tile_out getNet] eq "NULL" || [lsearch -exact [loads_behind_buffers [$tile_out getNet]] $out_port] < 0} {
        lappend errors "scan_out\[$chain\]"
      }
    }
  }
  check scan/tile_chains [expr {[llength $errors] == 0}] "[llength $errors] tile chain ports not joined [lrange $errors 0 3]"

  set lengths {}
  set errors {}
  dict for {chain clock} $top_chain_clocks {
    lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] status result
    if {$status ne "ok"} {
      lappend errors $result
      continue
    }
    lappend lengths [llength $result]
    set clocks [lsort -unique [lmap flop $result {clock_port [[$flop findITerm CLK] getNet]}]]
    if {$clocks ne $clock} {
      lappend errors "chain $chain on {$clocks}, not $clock"
    }
  }
  check scan/top_chains [expr {[llength $errors] == 0}] "lengths {$lengths} [lrange $errors 0 2]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
