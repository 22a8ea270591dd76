# ============================================================================
# scan_order.tcl : scan links regrouped by clock leaf
# ============================================================================

# Settings a level may give before sourcing this file, as for the stitch:
# the chain indices and a report file.
set block [ord::get_db_block]

if {![info exists ::scan_chains]} {
  set ::scan_chains {}
  for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    lappend ::scan_chains $k
  }
}
if {![info exists ::scan_report]} {
  set ::scan_report ""
}

# The next link from a net: the SI pin or the chain's output driver that it
# reaches, also through buffers and inverter pairs that placement repair put
# on the link. An odd number of inverters would change the chain's polarity,
# so such a link stops the run.
proc scan_link_load {net out_cell} {
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" || $inst eq $out_cell} {
        if {$inverted} {
          utl::error FLW 932 "scan order: odd inverters on the link into [$inst getName]"
        }
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$inverted ^ [string match INV* $master]}]]
          lappend ::scan_link_buffers $inst
        }
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Each chain is followed from its input buffer, link by link, to its output
# driver. A chain that does not reach its driver stops the run.
set ::scan_link_buffers {}
set chains {}
foreach k $::scan_chains {
  set buffer   [$block findInst "scan_in_buffer_$k"]
  set out_cell [$block findInst "scan_out_driver_$k"]
  set chain    {}
  set next     [scan_link_load [[$buffer findITerm Y] getNet] $out_cell]
  while {$next ne "" && $next ne $out_cell} {
    lappend chain $next
    set next [scan_link_load [[$next findITerm QN] getNet] $out_cell]
  }
  if {$next ne $out_cell} {
    utl::error FLW 931 "scan order: chain $k breaks after [llength $chain] flops"
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# A link between flops on different leaves of the tree sees the skew and the
# derated delay of both branches, and such links made up most of the scan
# hold repair. The flops on one leaf are taken together, in their placed
# order, at the place where the chain first meets that leaf.
set regrouped 0
set leaf_steps 0
set new_chains {}
foreach chain $chains {
  set leaves {}
  foreach flop $chain {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set order {}
  dict for {leaf flops} $leaves {
    lappend order {*}$flops
  }
  incr leaf_steps [expr {[dict size $leaves] - 1}]
  lappend new_chains $order
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

foreach k $::scan_chains chain $chains order $new_chains {
  foreach flop $chain {
    [$flop findITerm SI] disconnect
  }
  set out_cell [$block findInst "scan_out_driver_$k"]
  [$out_cell findITerm A] disconnect

  set previous [[[$block findInst "scan_in_buffer_$k"] findITerm Y] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$out_cell findITerm A] connect $previous

  foreach old $chain new $order {
    if {$old ne $new} {
      incr regrouped
    }
  }
}

# Buffers and inverters that carried only the old links now drive nothing.
set removed 0
foreach inst [lreverse $::scan_link_buffers] {
  set output [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {$::scan_report ne ""} {
  set report [open $::scan_report w]
  foreach k $::scan_chains order $new_chains {
    set odd [expr {[llength $order] % 2}]
    puts $report "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $order] output [expr {$odd ? "inverter" : "buffer"}]"
    set position 0
    foreach flop $order {
      puts $report "  $position [expr {$position % 2}] [$flop getName]"
      incr position
    }
  }
  close $report
}

puts "scan order: $regrouped flops moved, $leaf_steps links between leaves, $removed link buffers removed"
