# ============================================================================
# port_budgets.tcl : port budgets counted from the routed mean arrival
# ============================================================================

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read after the clock tree, on
# the wire estimates of placement. Every later stage writes that register
# out again, although routing and the tile clock alignment move the mean.
# On the first routed top it lay 10 ps ahead of the mean, so the flow read
# the receive inputs 13 ps better than sign-off, which picks its register on
# its own extraction. The register is picked again here on the extracted
# wires, and every port delay that counted from the old one is set again
# from the new one, with its value unchanged.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc anchor_port_budgets {} {
  set written [file join $::env(RESULTS_DIR) port_budgets_before.sdc]
  write_sdc -no_timestamp $written
  set file [open $written]
  set text [string map [list "\\\n" ""] [read $file]]
  close $file

  set anchors {}
  foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0} {
      dict set anchors $name [get_full_name [lindex $words [expr {$index + 1}]]]
    }
  }

  set moved 0
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> direction clock old]} {
      continue
    }
    if {![dict exists $anchors $clock] || [dict get $anchors $clock] eq $old} {
      continue
    }
    set line [string map [list " -add_delay" "" "\{$old\}" "\{[dict get $anchors $clock]\}"] $line]
    eval $line
    incr moved
  }
  dict for {clock pin} $anchors {
    puts "port budgets: $clock counts from $pin"
  }
  puts "port budgets: $moved port delays set again"
}
