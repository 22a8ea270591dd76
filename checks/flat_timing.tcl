# ============================================================================
# flat_timing.tcl : flat top timing, one mode and corner
# ============================================================================

# OpenSTA takes its threads on the command line.
if {[info commands set_thread_count] ne ""} {
  set_thread_count $env(FLAT_THREADS)
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1654
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $env(FLAT_LIBERTY) { read_liberty $library }

# The tile is linked as its netlist, so no timing view of it is read.
read_verilog $env(FLAT_TILE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design trs_top

set tiles [get_cells -filter "ref_name == trs_tile" *]
if {[llength $tiles] != 8} { error "expected 8 tile instances, found [llength $tiles]" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One flat SPEF of the top and its tiles, each boundary net joined at the
# tile pin. Read as two files with a path for each tile, the timer lost the
# coupling capacitance at the tile's port nodes.
read_spef $env(FLAT_SPEF)

# Drivers without parasitics, or with some only, each with its group. A
# driver whose net reaches no load pin and no port has no wire to time
# (unused adder carries). Every other is named for the check to judge.
# The loads are followed through the tile pins, which the nets of
# get_pins do not cross.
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

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation not reported"
}

# A driver stands on a line of its own, indented by one space. The loads
# that a partly annotated driver leaves without parasitics follow it,
# indented further.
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
    set level [expr {[regexp {^(u_tile\[\d+\]\.u_tile)/} $path -> tile] ? $tile : "trs_top"}]
    lappend drivers [list $section $group $level $path -]
  } elseif {[regexp {^  +(\S+)$} $line -> name]} {
    if {![llength $drivers]} { error "unannotated load before any driver: $name" }
    set driver [lindex $drivers end]
    if {[lindex $driver 4] eq "-"} {
      set load [get_pins -quiet $name]
      lset drivers end 4 [expr {$load ne "" ? [get_full_name $load] : $name}]
    }
  } elseif {[string trim $line] ne ""} {
    error "annotation line not understood: $line"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's clock ports take their budgets from the mean latency of the
# registers, which needs the propagated tree.
set ::clock_tree_built 1
source $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Variation as sign-off applies it, whatever the mode's SDC holds. The SRAM
# has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set result [open $env(FLAT_RESULT) w]

proc emit {args} { puts $::result [join $args \t] }

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc emit_path {kind tile side check path} {
  if {$path eq ""} {
    emit $kind $tile $side $check none - -
    return
  }
  emit $kind $tile $side $check [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

emit annotation $unannotated $partial
foreach driver $drivers { emit driver {*}$driver }

# Totals
foreach {check delay} {setup max hold min} {
  set failing [find_timing_paths -path_delay $delay -slack_max -0.001 \
                 -group_path_count 10000000 -endpoint_path_count 1]
  set endpoints [lsort -unique [lmap path $failing { get_full_name [get_property $path endpoint] }]]
  set total 0.0
  foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
  set worst [worst_of [find_timing_paths -path_delay $delay -group_path_count 1]]
  emit_path summary trs_top all $check $worst
  emit failing trs_top all $check [llength $endpoints] [format %.1f $total]
}

# Tile boundaries
foreach tile $tiles {
  set inputs {}
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} { lappend inputs $pin }
  }
  set outputs [get_pins -of_objects $tile -filter "direction == output"]
  foreach {side pins} [list into $inputs out_of $outputs] {
    foreach {check delay} {setup max hold min} {
      set path [worst_of [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]]
      emit_path boundary [get_full_name $tile] $side $check $path
    }
  }
}

close $result

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew capacitance} > $env(FLAT_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew capacitance} > $env(FLAT_REPORTS)/hold.rpt

puts "FLAT TIMING FINISHED"
