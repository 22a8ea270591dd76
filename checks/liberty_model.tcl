# ============================================================================
# liberty_model.tcl : port arcs of a level, flat or from its model
# ============================================================================

# OpenSTA takes its threads on the command line.
if {[info commands set_thread_count] ne ""} {
  set_thread_count $env(ARCS_THREADS)
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1654
}

foreach library $env(ARCS_LIBERTY) { read_liberty $library }

# ----------------------------------------------------------------------------
# Port loads
# ----------------------------------------------------------------------------

# The loads are set before any timing is asked for. Once the constraints
# had asked for an arrival (the mean clock arrival), the timer kept each
# net's reduced parasitics with the load of that moment, and a later
# set_load left the delay of a tile output at its unloaded value.
proc apply_loads {} {
  set_load $::env(ARCS_LOAD) [all_outputs]
  foreach {kind port value} [port_conditions] {
    if {$kind eq "load"} { set_load $value [get_ports $port] }
  }
}

# Slews and loads of each port, where the top gives them to a tile
proc port_conditions {} {
  if {![info exists ::env(ARCS_PORTS)]} { return {} }
  set conditions {}
  set stream [open $::env(ARCS_PORTS)]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] kind port value
    if {$kind ni {slew load}} { error "port condition not understood: $line" }
    lappend conditions $kind $port $value
  }
  close $stream
  return $conditions
}

# ----------------------------------------------------------------------------
# Flat top with its tiles
# ----------------------------------------------------------------------------

proc has_load {driver} {
  set iterator [$driver connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin ne $driver && [$pin is_load]} { set found 1 }
  }
  $iterator finish
  return $found
}

# Drivers without parasitics, or with part of them, as the flat timing
# check lists them. A driver stands on a line indented by one space, the
# loads that a partly annotated one leaves bare by more. The loads are
# followed through the tile pins, which the nets of get_pins do not cross.
proc list_annotation {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation not reported"
  }
  set drivers {}
  set section ""
  foreach line [split $annotation \n] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set section unannotated
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq ""} { error "unannotated driver outside a section: $name" }
      set pin [get_pins -quiet $name]
      set group [expr {$pin ne "" && ![has_load $pin] ? "no_load" : "loaded"}]
      set path [expr {$pin ne "" ? [get_full_name $pin] : $name}]
      set level [expr {[regexp {^(u_tile\[\d+\]\.u_tile)/} $path -> tile] ? $tile : $::env(ARCS_LEVEL)}]
      lappend drivers [list $section $group $level $path -]
    } elseif {[regexp {^  +(\S+)$} $line -> name]} {
      if {![llength $drivers]} { error "unannotated load before any driver: $name" }
      if {[lindex $drivers end 4] eq "-"} {
        set load [get_pins -quiet $name]
        lset drivers end 4 [expr {$load ne "" ? [get_full_name $load] : $name}]
      }
    } elseif {[string trim $line] ne ""} {
      error "annotation line not understood: $line"
    }
  }
  emit annotation $unannotated $partial
  foreach driver $drivers { emit driver {*}$driver }
}

proc link_flat {} {
  read_verilog $::env(ARCS_TILE_NETLIST)
  read_verilog $::env(ARCS_TOP_NETLIST)
  link_design trs_top

  set tiles [get_cells -filter "ref_name == trs_tile" *]
  if {[llength $tiles] != 8} { error "expected 8 tile instances, found [llength $tiles]" }

  # One flat SPEF of the top and its tiles, each boundary net joined at
  # the tile pin. Read as two files with a path for each tile, the timer
  # lost the coupling capacitance at the tile's port nodes.
  apply_loads
  read_spef $::env(ARCS_FLAT_SPEF)
  list_annotation
  constrain_flat
}

# The mode's clocks, cases, derates and exceptions, without its port
# delays, drivers, loads and uncertainty.
proc constrain_flat {} {
  set ::clock_tree_built 1
  source $::env(ARCS_SDC)
  set_propagated_clock [all_clocks]

  # Variation as sign-off applies it, whatever the mode's SDC holds. The
  # SRAM has a typical view only, so it gets twice the derate.
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# ----------------------------------------------------------------------------
# Tile alone
# ----------------------------------------------------------------------------

proc link_tile {} {
  read_verilog $::env(ARCS_TILE_NETLIST)
  link_design trs_tile
  apply_loads
  read_spef $::env(ARCS_TILE_SPEF)
  list_annotation
  constrain_flat
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

# The model stands alone behind a wrapper of the same ports, with the
# mode's clocks propagated as an integration would time it. Its setup and
# hold arcs carry the variation already, and its delays take the cell
# derate here.
proc link_model {} {
  read_verilog $::env(ARCS_WRAPPER)
  link_design $::env(ARCS_LEVEL)_wrapper
  foreach {name period} $::env(ARCS_CLOCKS) {
    if {[llength [get_ports -quiet $name]]} { create_clock -name $name -period $period [get_ports $name] }
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  apply_loads
  emit annotation 0 0
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set result [open $env(ARCS_RESULT) w]

proc emit {args} { puts $::result [join $args \t] }

proc name_of {object} { return [get_full_name $object] }

switch $env(ARCS_DESIGN) {
  flat    { link_flat }
  tile    { link_tile }
  default { link_model }
}

set clock_ports [lmap clock [all_clocks] { name_of [get_property $clock sources] }]
# A port held by the mode's case analysis has no arc.
set data_inputs {}
foreach port [all_inputs] {
  if {[name_of $port] in $clock_ports} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
  lappend data_inputs $port
}

# The slews, which the timer takes at any time; the loads are set already.
set_input_transition $env(ARCS_DATA_SLEW)  $data_inputs
set_input_transition $env(ARCS_CLOCK_SLEW) [get_ports $clock_ports]
foreach {kind port value} [port_conditions] {
  if {$kind eq "slew"} { set_input_transition $value [get_ports $port] }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# Each clock in turn launches every input and captures every output at
# zero delay, so slack reads back as the arc of a model against that clock.
# Setup is the period less the slack, hold the negated slack, and the
# clock-to-output times are the period less the setup slack and the hold
# slack.

# The slack of a port pin is read from one timing update for each clock.
# A search from each port in turn took about a second a call on the flat
# top. Paths between the clocks are cut, so that a port's slack is that
# of its own clock.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} { set_false_path -from $launch -to $capture }
  }
}

proc slack_of {pin delay edge} {
  set slack [get_property $pin slack_${delay}_${edge}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
  return $slack
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]

  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set slack [slack_of $port $delay $edge]
        if {$slack eq ""} continue
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        emit arc [name_of $port] $clock_name $check $edge [format %.2f $value] -
      }
    }
  }

  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach {check delay} {output_max max output_min min} {
        set slack [slack_of $port $delay $edge]
        if {$slack eq ""} continue
        set value [expr {$check eq "output_max" ? $period - $slack : $slack}]
        emit arc [name_of $port] $clock_name $check $edge [format %.2f $value] -
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tile pins in the flat top
# ----------------------------------------------------------------------------

# Each tile input takes the slew of the cell or port that drives it, and
# each output the pins that it reaches outside its own tile. The wire of
# the top's net is added from the top's SPEF by the caller.
proc boundary_of {tile} {
  set inside "[get_full_name $tile]/"
  foreach pin [get_pins -of_objects $tile] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    set iterator [$pin connected_pin_iterator]
    set slew ""
    set pins 0.0
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[string first $inside [get_full_name $other]] == 0} continue
      if {$direction eq "input" && [$other is_driver]} {
        set slew [expr {max([get_property $other slew_max_rise], [get_property $other slew_max_fall])}]
      } elseif {$direction eq "output" && [$other is_load]} {
        if {[$other is_top_level_port]} {
          set pins [expr {$pins + $::env(ARCS_LOAD)}]
        } else {
          set pins [expr {$pins + [get_property [$other liberty_port] capacitance]}]
        }
      }
    }
    $iterator finish
    if {$direction eq "input"} {
      if {$slew eq ""} { error "no driver found for [get_full_name $pin]" }
      puts $::boundary [join [list slew [get_full_name $tile] $port [format %.3f $slew]] \t]
    } else {
      puts $::boundary [join [list load [get_full_name $tile] $port [format %.4f $pins]] \t]
    }
  }
}

if {$env(ARCS_DESIGN) eq "flat" && [info exists env(ARCS_BOUNDARY)]} {
  set boundary [open $env(ARCS_BOUNDARY) w]
  foreach tile [get_cells -filter "ref_name == trs_tile" *] { boundary_of $tile }
  close $boundary
}

close $result
puts "LIBERTY MODEL ARCS FINISHED"
