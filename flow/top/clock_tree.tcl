# ============================================================================
# clock_tree.tcl : top clock tree settings and SRAM clock pins
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them. Their clock pins are taken off
# the clock here and hung on the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock tree: [dict size $::sram_clock_nets] SRAM clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Tile clock pins
# ---------------------------------------------------------------------------
# The tile pins are taken off the tree and get a tree of their own once this
# one stands, see cts.tcl. On the builder's branches a tile aligned at SS
# landed 12 to 33 ps late at FF.
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trs_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::tile_clock_pins [$inst getName]
  $iterm disconnect
}
puts "clock tree: [llength $::tile_clock_pins] tile clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Wires and cells
# ---------------------------------------------------------------------------
# Clock trunks are routed on M4 to M7, so their wires are estimated on M5
# rather than by the platform's mixed value, nearly three times as resistive.
set_wire_rc -clock -layer M5

# LVT buffers only, as in the tile, so that the top's insertion follows the
# tile's across the corners.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_buffer  BUFx24_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Leaves and skew
# ---------------------------------------------------------------------------
# Skew is bounded at 20 ps, so that registers on port paths stay inside the
# 30 ps window after routing.
set ::env(CTS_ARGS) [list \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -sink_clustering_size 32 \
  -sink_clustering_max_diameter 24 \
  -max_skew 20 \
  -sink_clustering_enable \
  -repair_clock_nets]
