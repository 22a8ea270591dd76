# ============================================================================
# latched_interlock.tcl : release 1.1 ECO on the routed top of 1.0
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set changes [open $::env(RESULTS_DIR)/eco_changes.txt w]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "eco: no instance $name in the 1.0 top"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Input pins that a net reaches through buffers, as {iterm net} pairs
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend found [list $iterm $net]
      lappend found {*}[loads_through_buffers [output_net $inst]]
    } else {
      lappend found [list $iterm $net]
    }
  }
  return $found
}

# Whether a pin's logic cone reaches a register whose name matches a pattern
# Instance names keep the escapes of the netlist ("q\[7\]"), which the
# patterns leave out.
proc cone_reaches {iterm pattern depth} {
  set inst [$iterm getInst]
  if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
    return 1
  }
  if {$depth == 0 || [string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [cone_reaches $load $pattern [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Driver of a net behind its buffers
proc driver_behind_buffers {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    set net [net_of $driver A]
  }
}

# Whether a net is driven, behind buffers, by a top port
proc from_port {net name} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set net [net_of $driver A]
  }
}

# ----------------------------------------------------------------------------
# Cells of the 1.0 top that the change joins
# ----------------------------------------------------------------------------

set ilk_in_reg  [inst_of {ilk_in_q$_DFF_P_}]
set wdata0_reg  [inst_of {u_bridge.access_wdata_q[0]$_DFFE_PP_}]
set wdata1_reg  [inst_of {u_bridge.access_wdata_q[1]$_DFFE_PP_}]
set rdata8_reg  [inst_of {u_csr.control_rdata_q[8]$_DFF_P_}]

set clock_net  [net_of $ilk_in_reg CLK]
set enable_net [net_of $ilk_in_reg SE]
set ilk_qn     [net_of $ilk_in_reg QN]

# The input register's D is the port ANDed with the control branch of the
# pipelined reset. The flag takes the same reset.
set ilk_gate [driver_behind_buffers [net_of $ilk_in_reg D]]
if {[[$ilk_gate getMaster] getName] ni {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L}} {
  utl::error FLW 962 "eco: ilk_in_q is not loaded by an AND2 of port and reset"
}
set reset_run NULL
foreach pin {A B} {
  if {![from_port [net_of $ilk_gate $pin] ilk_in]} {
    set reset_run [net_of $ilk_gate $pin]
  }
}
if {$reset_run eq "NULL"} {
  utl::error FLW 963 "eco: no reset input on [$ilk_gate getName]"
}

# Loads of the registered ilk_in, behind its buffers: the spine cutoff and
# ilk_out cones move to the interlock, the STATUS read and the scan link
# stay. A buffer all of whose loads move is moved whole.
proc split_loads {net} {
  set move {}
  set all  1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lassign [split_loads [output_net $inst]] below below_all
      if {$below_all && [llength $below]} {
        lappend move $iterm
      } else {
        lappend move {*}$below
        set all 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI" && [cone_reaches $iterm {u_spine\.cutoff_q|^ilk_out_q} 6]} {
      lappend move $iterm
    } else {
      set all 0
    }
  }
  return [list $move $all]
}

proc scan_link_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_buffer [$iterm getInst]]} {
      set link [scan_link_of [output_net [$iterm getInst]]]
      if {$link ne "NULL"} {
        return $link
      }
    }
  }
  return NULL
}

set moved_loads [lindex [split_loads $ilk_qn] 0]
set scan_next   [scan_link_of $ilk_qn]
if {$scan_next eq "NULL"} {
  utl::error FLW 964 "eco: no scan link after ilk_in_q"
}
set load_nets [lsort -unique [lmap iterm $moved_loads {$iterm getNet}]]
if {[llength $moved_loads] == 0 || [llength $load_nets] != 1} {
  utl::error FLW 965 "eco: [llength $moved_loads] interlock loads on [llength $load_nets] nets, expected one net"
}
set ilk_n [lindex $load_nets 0]
foreach iterm $moved_loads {
  puts $changes "moved load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$ilk_n getName]"
}

# Nets on the other inputs of a pin's OR group: every other input of an
# OR gate, or the other pins of the same group of an OR-AND gate (C1 for
# C2 of an OA332).
proc or_partners {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[regexp {^OR[0-9]} $master]} {
    set group {^[A-Z]$}
  } elseif {[regexp {^OA[0-9]} $master] && [regexp {^([A-Z])[0-9]$} $pin -> letter]} {
    set group "^${letter}\[0-9\]\$"
  } else {
    utl::error FLW 972 "eco: [$inst getName] ($master) is not an OR or OR-AND gate"
  }
  set nets {}
  foreach other [$inst getITerms] {
    set name [[$other getMTerm] getName]
    if {$other ne $iterm && [$other isInputSignal] && [regexp $group $name]} {
      lappend nets [$other getNet]
    }
  }
  return $nets
}

# The load of a register's complement, behind buffers, whose cone reaches
# a register named by a pattern
proc load_towards {inst pattern} {
  set found {}
  foreach pair [loads_through_buffers [net_of $inst QN]] {
    set iterm [lindex $pair 0]
    if {![is_buffer [$iterm getInst]] && [cone_reaches $iterm $pattern 4]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 973 "eco: [llength $found] loads of [$inst getName] lead to $pattern, expected one"
  }
  return [lindex $found 0]
}

# STATUS select: the bit-7 read mux ORs the registered ilk_in's complement
# with the complement of "word address is STATUS".
set status_select_n [or_partners [load_towards $ilk_in_reg {^u_csr\.control_rdata_q\[7\]}]]
if {[llength $status_select_n] != 1} {
  utl::error FLW 974 "eco: the STATUS select is not one net"
}

# CMD write: the BIST start ORs access_wdata[0]'s complement with the
# complement of "register write to CMD". The clear takes the same terms
# with access_wdata[1].
set command_write_n [or_partners [load_towards $wdata0_reg {^u_mbist\.refused_q}]]
puts $changes "status select from [lmap net $status_select_n {$net getName}]"
puts $changes "command write from [lmap net $command_write_n {$net getName}]"

# ----------------------------------------------------------------------------
# Cells and nets of the change
# ----------------------------------------------------------------------------

# The router keeps the 1.0 settings: the platform's layers and the top's own
# capacity adjustments.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set new_cells {}
set touched_nets {}

proc new_net {name} {
  global touched_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 966 "eco: net $name exists already"
  }
  lappend touched_nets $net
  return $net
}

# connect_pin ITERM NET : moves a pin, and marks both nets for routing
proc connect_pin {iterm net} {
  global touched_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched_nets $old
  }
  $iterm connect $net
  lappend touched_nets $net
}

proc new_cell {master_name name connections} {
  global new_cells changes
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 967 "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 968 "eco: instance $name exists already"
  }
  foreach {pin net} $connections {
    connect_pin [$inst findITerm $pin] $net
  }
  lappend new_cells $inst
  puts $changes "added cell $name $master_name"
  return $inst
}

# Flag register
set flag_qn   [new_net ilk_latched_qn]
set flag_d    [new_net ilk_latched_d]
set flag_next [new_net ilk_latched_next]
set flag_reg  [new_cell SDFHx2_ASAP7_75t_R {ilk_latched_q$_DFFE_PP_} \
  [list CLK $clock_net D $flag_d SE $enable_net SI [$scan_next getNet] QN $flag_qn]]

# The flag follows ilk_in_q on its chain. Its link inverts once more, so the
# flops behind it see the same polarity as before.
set scan_link [new_net ilk_latched_scan_link]
new_cell INVx1_ASAP7_75t_R ilk_latched_scan_inverter [list A $flag_qn Y $scan_link]
connect_pin $scan_next $scan_link

# Interlock: registered ilk_in OR the flag, in complement
set interlock_n [new_net ilk_interlock_n]
new_cell AND2x6_ASAP7_75t_R ilk_interlock_gate [list A $ilk_n B $flag_qn Y $interlock_n]
foreach iterm $moved_loads {
  connect_pin $iterm $interlock_n
}

# ILK_CLEAR: the command write with access_wdata[1] set
set clear_n [new_net ilk_clear_n]
set clear   [new_net ilk_clear]
set clear_inputs [concat $command_write_n [list [net_of $wdata1_reg QN]]]
if {[llength $clear_inputs] != 4} {
  utl::error FLW 975 "eco: the command write has [llength $command_write_n] terms, expected three"
}
new_cell OR4x1_ASAP7_75t_R ilk_clear_decode \
  [list A [lindex $clear_inputs 0] B [lindex $clear_inputs 1] C [lindex $clear_inputs 2] \
        D [lindex $clear_inputs 3] Y $clear_n]
new_cell INVx1_ASAP7_75t_R ilk_clear_inverter [list A $clear_n Y $clear]

# Next flag: set by the registered ilk_in, else held until a clear, and
# reset with the input register
new_cell OAI21x1_ASAP7_75t_R ilk_latched_hold [list A1 $flag_qn A2 $clear B $ilk_n Y $flag_next]
new_cell AND2x2_ASAP7_75t_R ilk_latched_reset [list A $reset_run B $flag_next Y $flag_d]

# STATUS bit [8]: the flag while the word address selects STATUS
set status_bit [new_net status_latched_bit]
set rdata8_d   [new_net status_latched_d]
set rdata8_old [net_of $rdata8_reg D]
new_cell NOR2x1_ASAP7_75t_R status_latched_gate [list A [lindex $status_select_n 0] B $flag_qn Y $status_bit]
new_cell OR2x2_ASAP7_75t_R status_latched_or [list A $rdata8_old B $status_bit Y $rdata8_d]
connect_pin [$rdata8_reg findITerm D] $rdata8_d

set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $new_cells] cells added, [llength $touched_nets] nets touched"

# ----------------------------------------------------------------------------
# Placement in the band
# ----------------------------------------------------------------------------
# Each new cell takes the place of fill and decap cells in the row nearest
# to the pins that it joins. No other cell moves. A gap left beside it is
# filled again with fill cells.

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fill cells by row, sorted by x
set fill_rows {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean position of the placed cells that drive the new cell's inputs and
# load its outputs
proc target_of {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {clk|^scan_enable} [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      lassign [pin_centre $other] px py
      incr x $px
      incr y $py
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 969 "eco: [$inst getName] joins no placed cell"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Rectangles of routed M1 and M2 shapes near a point. A new cell's pins are
# reached from M2, so a cell set under another net's M2 wire makes the
# router move that net aside.
proc pin_layer_shapes {x y radius} {
  set found {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x - $radius || [$box xMin] > $x + $radius ||
        [$box yMax] < $y - $radius || [$box yMin] > $y + $radius} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2}} {
        lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

proc overlaps {shapes x_low y_low x_high y_high} {
  set count 0
  foreach rect $shapes {
    lassign $rect left bottom right top
    if {$right > $x_low && $left < $x_high && $top > $y_low && $bottom < $y_high} {
      incr count
    }
  }
  return $count
}

# Run of fill wide enough for a cell, as {row_y start index_first
# index_last}: within 15 um of the target the run under the fewest M1 and
# M2 shapes, the nearest of those, else the nearest run of all.
proc fill_slot {width x y} {
  global fill_rows row_height
  set radius 15000
  set shapes [pin_layer_shapes $x $y [expr {$radius + 2000}]]
  set best {}
  set best_cost {}
  foreach row_y [dict keys $fill_rows] {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    set cells [dict get $fill_rows $row_y]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end   [lindex $cells $first 1]
      set last  $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $cells $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set distance [expr {abs($start + $width / 2 - $x) + $dy}]
      if {$distance <= $radius} {
        set cost [list [overlaps $shapes $start $row_y [expr {$start + $width}] [expr {$row_y + $row_height}]] $distance]
      } else {
        set cost [list 1000000 $distance]
      }
      if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best_cost $cost
        set best [list $row_y $start $first $last]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 970 "eco: no fill wide enough for a cell of $width"
  }
  return $best
}

set fill_index 0
set removed_fill {}

proc place_in_fill {inst} {
  global fill_rows row_orient site_width removed_fill fill_index changes
  set master [$inst getMaster]
  set width  [$master getWidth]
  lassign [target_of $inst] x y
  lassign [fill_slot $width $x $y] row_y start first last
  set cells [dict get $fill_rows $row_y]
  set end [lindex $cells $last 1]
  regexp {_ASAP7_75t_[A-Z]+$} [[[lindex $cells $first 2] getMaster] getName] suffix
  foreach item [lrange $cells $first $last] {
    set fill [lindex $item 2]
    lappend removed_fill [$fill getName]
    puts $changes "removed fill [$fill getName] [[$fill getMaster] getName]"
    odb::dbInst_destroy $fill
  }
  set orient [dict get $row_orient $row_y]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  puts $changes [format "placed %s at %.3f %.3f" [$inst getName] \
    [expr {$start / 1000.0}] [expr {$row_y / 1000.0}]]

  # The rest of the run is filled again, largest cells first, in the
  # threshold voltage of the cells that it held.
  set rest {}
  set gap_x [expr {$start + $width}]
  while {$gap_x < $end} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      set filler_master [[ord::get_db] findMaster $name$suffix]
      if {[$filler_master getWidth] <= $end - $gap_x} {
        break
      }
    }
    set fill [odb::dbInst_create [ord::get_db_block] $filler_master "eco_fill_$fill_index"]
    incr fill_index
    $fill setOrient $orient
    $fill setLocation $gap_x $row_y
    $fill setPlacementStatus PLACED
    puts $changes "added fill [$fill getName] [$filler_master getName]"
    lappend rest [list $gap_x [expr {$gap_x + [$filler_master getWidth]}] $fill]
    set gap_x [expr {$gap_x + [$filler_master getWidth]}]
  }
  dict set fill_rows $row_y [lsort -integer -index 0 \
    [concat [lrange $cells 0 [expr {$first - 1}]] $rest [lrange $cells [expr {$last + 1}] end]]]
}

# Cells nearest the 1.0 logic go first, so that the others can follow them.
foreach name {ilk_clear_decode status_latched_or ilk_interlock_gate ilk_clear_inverter
              ilk_latched_hold ilk_latched_reset {ilk_latched_q$_DFFE_PP_} status_latched_gate
              ilk_latched_scan_inverter} {
  place_in_fill [inst_of $name]
}
puts "eco: [llength $removed_fill] fill and decap cells removed, $fill_index fill cells added"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changes "rerouted net [$net getName]"
}

global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 971 "eco: nets left unrouted"
}

# ----------------------------------------------------------------------------
# Timing of the change
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  report_checks -path_delay max -scene [$scene name] -through [get_pins ilk_*/Y] -format full_clock_expanded
  report_checks -path_delay min -scene [$scene name] -through [get_pins ilk_*/Y]
  report_checks -path_delay max -scene [$scene name] -to [get_pins {ilk_latched_q$_DFFE_PP_/D}]
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------
# The flag stands right after ilk_in_q in its chain. The second column is
# the count of inversions ahead of a flop, which the new inverter raises by
# one for every flop behind the flag.

set start_results [file join [file dirname $::env(RESULTS_DIR)] base]
foreach clock {clk reg_clk} {
  set source [open [file join $start_results scan_chains_$clock.txt]]
  set lines  [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set out [open $::env(RESULTS_DIR)/scan_chains_$clock.txt w]
  set chain_lines {}
  set inserted 0
  foreach line [concat $lines [list "end"]] {
    if {[regexp {^chain } $line] || $line eq "end"} {
      if {[llength $chain_lines]} {
        set header [lindex $chain_lines 0]
        set flops  [lrange $chain_lines 1 end]
        set names  [lmap entry $flops {lindex $entry 2}]
        set at     [lsearch -exact $names [$ilk_in_reg getName]]
        if {$at >= 0} {
          set names [linsert $names [expr {$at + 1}] [$flag_reg getName]]
          regsub {flops [0-9]+} $header "flops [llength $names]" header
          incr inserted
        }
        puts $out $header
        set position 0
        foreach name $names {
          set inversions [expr {$at >= 0 && $position > $at + 1 ? $position + 1 : $position}]
          puts $out "  $position [expr {$inversions % 2}] $name"
          incr position
        }
      }
      set chain_lines [list $line]
    } else {
      lappend chain_lines [regexp -inline -all {\S+} $line]
    }
  }
  close $out
  if {$clock eq "clk" && $inserted != 1} {
    utl::error FLW 976 "eco: ilk_in_q found in $inserted clk chains, expected one"
  }
}

close $changes
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
