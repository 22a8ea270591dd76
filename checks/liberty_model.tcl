# ============================================================================
# liberty_model.tcl : port arcs of the top, flat or from its model
# ============================================================================

set_thread_count $env(ARCS_THREADS)
suppress_message STA 1654

foreach library $env(ARCS_LIBERTY) { read_liberty $library }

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

proc link_flat {} {
  read_verilog $::env(ARCS_TILE_NETLIST)
  read_verilog $::env(ARCS_TOP_NETLIST)
  link_design trs_top

  set tiles [get_cells -filter "ref_name == trs_tile" *]
  if {[llength $tiles] != 8} { error "expected 8 tile instances, found [llength $tiles]" }

  read_spef $::env(ARCS_TOP_SPEF)
  foreach tile $tiles { read_spef -path [get_full_name $tile] $::env(ARCS_TILE_SPEF) }

  # Dangling outputs (unused adder carries) have no wire and count for
  # nothing. The loads are followed through the tile pins, which the nets
  # of get_pins do not cross. A driver stands on a line indented by one
  # space, the loads that a partly annotated one leaves bare by more.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation not reported"
  }
  set listed 0
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [has_load $pin]} { lappend loaded $name }
  }
  if {$listed != $unannotated + $partial} {
    error "$listed drivers listed of $unannotated unannotated and $partial partially annotated"
  }
  emit annotation [llength [get_cells -hierarchical *]] [llength $loaded] [lindex $loaded 0]

  # The mode's clocks, cases, derates and exceptions, without its port
  # delays, drivers, loads and uncertainty.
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
# Model in a wrapper
# ----------------------------------------------------------------------------

# The model stands alone behind a wrapper of the same ports, with the
# mode's clocks propagated as an integration would time it. Its setup and
# hold arcs carry the variation already, and its delays take the cell
# derate here.
proc link_model {} {
  read_verilog $::env(ARCS_WRAPPER)
  link_design trs_top_wrapper
  foreach {name period} $::env(ARCS_CLOCKS) {
    if {[llength [get_ports -quiet $name]]} { create_clock -name $name -period $period [get_ports $name] }
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  emit annotation 1 0 -
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set result [open $env(ARCS_RESULT) w]

proc emit {args} { puts $::result [join $args \t] }

proc name_of {object} { return [get_full_name $object] }

if {$env(ARCS_DESIGN) eq "flat"} { link_flat } else { link_model }

set clock_ports [lmap clock [all_clocks] { name_of [get_property $clock sources] }]
set data_inputs {}
foreach port [all_inputs] {
  if {[name_of $port] ni $clock_ports} { lappend data_inputs $port }
}

set_input_transition $env(ARCS_DATA_SLEW)  $data_inputs
set_input_transition $env(ARCS_CLOCK_SLEW) [get_ports $clock_ports]
set_load $env(ARCS_LOAD) [all_outputs]

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# Each clock in turn launches every input and captures every output at
# zero delay, so slack reads back as the arc of a model against that clock.
# Setup is the period less the slack, hold the negated slack, and the
# clock-to-output times are the period less the setup slack and the hold
# slack.
proc worst {paths} {
  set found ""
  foreach path $paths {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
  }
  return $found
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]

  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set path [worst [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                           -group_path_count 1000 -endpoint_path_count 1]]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        emit arc [name_of $port] $clock_name $check $edge [format %.2f $value] \
          [name_of [get_property $path endpoint]]
      }
    }
  }

  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach {check delay} {output_max max output_min min} {
        set path [worst [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                           -group_path_count 1000 -endpoint_path_count 1]]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        set value [expr {$check eq "output_max" ? $period - $slack : $slack}]
        emit arc [name_of $port] $clock_name $check $edge [format %.2f $value] \
          [name_of [get_property $path startpoint]]
      }
    }
  }
}

close $result
puts "LIBERTY MODEL ARCS FINISHED"
