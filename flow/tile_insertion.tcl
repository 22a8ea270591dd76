# ============================================================================
# tile_insertion.tcl : mean clock insertion of the routed tile
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(INSERTION_CORNER)

foreach vt {RVT LVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] {
      read_liberty $library
    }
  }
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

create_clock -name clk -period 666.667 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# The top's tree must bring the tile pin this much ahead of the top's own
# registers. The tree builder itself reads the latest register from the
# timing view, about 20 ps more than the mean.
# The insertion grows with the slew at the tile pin, so it is written for a
# few slews, and the top interpolates at its own pin slew.
set pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  error "no tile register on clk"
}

set stream [open $::env(INSERTION_OUT) a]
foreach slew {0 10 20 30 40} {
  set_input_transition $slew [get_ports clk]
  set total 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  set mean [expr {$total / [llength $pins]}]
  puts $stream [format "set tile_insertion(%s,%d) %.2f" $corner $slew $mean]
  puts [format "tile insertion at %s, %d ps pin slew: %.2f ps mean over %d registers" \
    $corner $slew $mean [llength $pins]]
}
close $stream
