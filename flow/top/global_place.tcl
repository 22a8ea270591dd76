# ============================================================================
# global_place.tcl : top scan chains stitched by clock and location
# ============================================================================

set block [ord::get_db_block]

# Clock port behind the buffers, inverters and clock gates ahead of a flop
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {A CLK} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
set names {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set clock [clock_source $inst]
    if {$clock ni {clk reg_clk}} {
      utl::error FLW 20 "[$inst getName] is clocked from '$clock'"
    }
    dict lappend names $clock [regsub -all {[]\[.$^()|*+?{}\\]} [$inst getName] {\\&}]
  }
}
set register_clock_flops "(?:[join [dict get $names reg_clk] |])"
puts "scan: [llength [dict get $names clk]] flops on clk, [llength [dict get $names reg_clk]] on reg_clk"

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Chains never mix clocks: seven share the clk flops by location and one
# takes every reg_clk flop.
set ::scan_chains       {64 65 66 67 68 69 70}
set ::scan_flop_pattern "^(?!$register_clock_flops$)"
set ::scan_report       $::env(RESULTS_DIR)/scan_chains_clk.txt
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set ::scan_chains       {71}
set ::scan_flop_pattern "^$register_clock_flops$"
set ::scan_report       $::env(RESULTS_DIR)/scan_chains_reg_clk.txt
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Nets named after a port
# ---------------------------------------------------------------------------
# The scan outputs of the top's chains were tied low in the netlist and
# shared one net, which took the name of the first port once the floorplan
# removed its buffers. The stitch takes the ports off that net, and a net
# that reads like a port would join it again in a written netlist, so it is
# renamed.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set new_name "[string map {[ _ ] {}} $name]_tied"
    $net rename $new_name
    puts "scan: net $name renamed $new_name"
  }
}
