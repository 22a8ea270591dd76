# ============================================================================
# clock_tree_sharing.tcl : clock sinks and arrivals, one corner
# ============================================================================

set_thread_count $env(TREE_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $env(TREE_LIBERTY) { read_liberty $library }

read_verilog $env(TREE_TILE_NETLIST)
read_verilog $env(TREE_TOP_NETLIST)
link_design trs_top

set tiles [get_cells -filter "ref_name == trs_tile" *]
if {[llength $tiles] != 8} { error "expected 8 tile instances, found [llength $tiles]" }
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
if {[llength $srams] != 8} { error "expected 8 SRAM instances, found [llength $srams]" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One flat SPEF of the top and its tiles, each boundary net joined at the
# tile pin, as flat timing reads it.
read_spef $env(TREE_FLAT_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation not reported"
}

# ----------------------------------------------------------------------------
# Clocks and variation
# ----------------------------------------------------------------------------

create_clock -name clk     -period 666.667 [get_ports clk]
create_clock -name reg_clk -period 5000    [get_ports reg_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Each net maps to {root buffers inverters gates fault}, counted from the
# port down to the net's driver.
set sources {}

proc source_of {net} {
  set name [get_full_name $net]
  if {[dict exists $::sources $name]} { return [dict get $::sources $name] }
  dict set ::sources $name [list - 0 0 0 "loop through $name"]
  set found [find_source $net]
  dict set ::sources $name $found
  return $found
}

set clock_inputs {}

proc clock_input_of {cell master} {
  set name [get_full_name $master]
  if {![dict exists $::clock_inputs $name]} {
    set clock ""
    foreach port [get_lib_pins -of_objects $master] {
      if {[get_property $port direction] eq "input" && [get_property $port is_clock]} { set clock [get_name $port] }
    }
    dict set ::clock_inputs $name $clock
  }
  set clock [dict get $::clock_inputs $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq $clock} { return $pin }
  }
  return ""
}

proc find_source {net} {
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports] > 0} {
    return [list [get_full_name [lindex $ports 0]] 0 0 0 -]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return [list - 0 0 0 "no driver on net [get_full_name $net]"]
  }
  if {[llength $drivers] > 1} {
    return [list - 0 0 0 "[llength $drivers] drivers on net [get_full_name $net]"]
  }
  set driver [lindex $drivers 0]
  if {[get_property $driver is_hierarchical]} {
    return [list - 0 0 0 "driven from inside [get_full_name $driver]"]
  }
  set cell   [get_cells -of_objects $driver]
  set master [get_lib_cells -of_objects $cell]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[get_property $master is_buffer] && [llength $inputs] == 1} {
    set kind 1
  } elseif {[get_property $master is_inverter] && [llength $inputs] == 1} {
    set kind 2
  } elseif {[get_property $master is_clock_gate]} {
    set kind 3
    set inputs [clock_input_of $cell $master]
  } else {
    return [list - 0 0 0 "driven by [get_property $cell ref_name] [get_full_name $cell]"]
  }
  if {[llength $inputs] != 1} {
    return [list - 0 0 0 "no clock input on [get_full_name $cell]"]
  }
  set upstream [get_nets -quiet -of_objects [lindex $inputs 0]]
  if {$upstream eq ""} {
    return [list - 0 0 0 "[get_full_name [lindex $inputs 0]] unconnected"]
  }
  set found [source_of $upstream]
  lset found $kind [expr {[lindex $found $kind] + 1}]
  return $found
}

proc trace_sink {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return [list - 0 0 0 "unconnected"] }
  return [source_of $net]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising clk edge at a rising pin, early and late, as the SDC's port budgets
# take it
proc arrival_of {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {none none}
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set result [open $env(TREE_RESULT) w]

proc emit {args} { puts $::result [join $args \t] }

emit annotation [llength [get_cells -hierarchical *]] $unannotated

# SRAM and tile clock pins
foreach sram $srams {
  set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
  if {[llength $pin] != 1} { error "no clk pin on [get_full_name $sram]" }
  emit sink sram [get_full_name $pin] {*}[trace_sink $pin]
  emit arrival sram [get_full_name $pin] {*}[arrival_of $pin]
}
foreach tile $tiles {
  set pin ""
  foreach candidate [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_property $candidate name] eq "clk"} { set pin $candidate }
  }
  if {$pin eq ""} { error "no clk pin on [get_full_name $tile]" }
  emit sink tile [get_full_name $pin] {*}[trace_sink $pin]
  emit arrival tile_pin [get_full_name $pin] {*}[arrival_of $pin]
}

# Registers are told apart by the tile instance that holds them. Cells
# whose outputs carry a clock (dividers) are no sinks of the tree. The SRAMs
# count as registers here, since no LEF marks them as macros, so they are
# taken out by name.
set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
set macros {}
foreach sram $srams { dict set macros [get_full_name $sram] 1 }

proc is_macro_pin {name} {
  return [dict exists $::macros [string range $name 0 [string last / $name]-1]]
}

proc tile_of {name} {
  foreach prefix $::prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} { return [string range $prefix 0 end-1] }
  }
  return ""
}

proc drives_clock {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} { return 1 }
  }
  return 0
}

# Top registers, whatever their clock
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[tile_of $name] ne "" || [is_macro_pin $name]} { continue }
  emit sink register $name {*}[trace_sink $pin]
}

# Registers on the rising edge of clk, top and tiles
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[is_macro_pin $name] || [drives_clock [get_cells -of_objects $pin]]} { continue }
  set group [tile_of $name]
  if {$group eq ""} { set group top }
  emit arrival $group $name {*}[arrival_of $pin]
}

close $result
puts "CLOCK TREE SHARING FINISHED"
