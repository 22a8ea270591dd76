# ============================================================================
# correlate.tcl : flow slack at the endpoints of a sign-off run
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Port budgets as the final report counts them, or as the stage's
# constraints left them when CORRELATE_ANCHOR is 0
if {$::env(CORRELATE_ANCHOR)} {
  source [file join [file dirname [info script]] common port_budgets.tcl]
  anchor_port_budgets
}

set file [open $::env(CORRELATE_ENDPOINTS)]
set names [split [string trim [read $file]] "\n"]
close $file

set out [open $::env(CORRELATE_OUT) w]
foreach name $names {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    puts $out "$name\tmissing"
    continue
  }
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    puts $out "$name\t$side\t$slack"
  }
}
close $out
