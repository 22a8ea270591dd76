# ============================================================================
# clock_tree.tcl : tile clock tree built from its gates and registers
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Sinks and gates
# ----------------------------------------------------------------------------

# The clock reaches the registers straight from the root or through one of
# the clock gates: two for each group of four channels (shadow and active
# entries) and one for each receive slice.
set clock_net [[$block findBTerm clk] getNet]
set gates     {}
set direct    0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[$iterm isInputSignal]} {
    incr direct
  }
}

set gated 0
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr gated
    }
  }
}

# The gated branches are the longest of the tree, one gate deeper than the
# rest, and synthesis leaves every gate at the weakest RVT size. Each gate
# becomes the LVT x4 cell of its family, which drives the 32 to 128 clock
# pins behind it through a shorter branch.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach gate $gates {
  $gate swapMaster $gate_master
}

puts [format "clock tree: %d registers on the root, %d behind %d gates" $direct $gated [llength $gates]]

# ----------------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------------

# Clock wires are estimated as M5 wire rather than by the platform's mixed
# value, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# The tree takes LVT buffers alone. Left to itself it took RVT ones, and
# the insertion came to 275 to 291 ps at the slow corner against the 250
# that the top plans with.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_buffer  BUFx24_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Leaves and skew
# ----------------------------------------------------------------------------

# A leaf drives up to 32 clock pins within 24 um, which keeps the pin slew
# near 45 ps at the slow corner and 31 ps at the typical one, against the
# limit of 60. Skew is bounded at 20 ps, so that the registers on port paths
# stay inside the 30 ps window once routing has added its share.
set ::env(CTS_ARGS) [list \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -sink_clustering_size 32 \
  -sink_clustering_max_diameter 24 \
  -max_skew 20 \
  -sink_clustering_enable \
  -repair_clock_nets]
