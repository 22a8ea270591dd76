======================================================
Closure at the 63% tile: clock, outputs and congestion
======================================================

These runs took both levels from the layouts of the RTL freeze to the
closing layouts. Each level was rebuilt from its floorplan at every change
(the flow clears a level when the content of its inputs changes). The
figures marked "flow" come from the flow's own extraction, read flat with
the tile's netlist by the scripts used for the clock-tree-sharing check,
and the closing figures from the sign-off runs named in the README.

1 Tile outline
==============

The tile routed at 61.4% on a 67.392 x 172.8 um die (11,645 um2), over the
outline goal of 11,400 um2. The core keeps the width that puts each of the
160 drive pins over its own bank register, and 4.32 um of height (16 rows)
came off. The first routed tile on the new outline (commit d53b64f) read as
below in the flow's final report.

==============================  ===================  ===================
Tile                            67.392 x 172.8 um    67.392 x 168.48 um
==============================  ===================  ===================
die area                        11,645 um2           11,354 um2
routed cell area                6,970 um2            6,965 um2
utilization after routing       61.4%                63%
worst setup, flow, SS           +7.4 ps (sign-off)   +8.9 ps
==============================  ===================  ===================

2 One clock arrival across the levels
=====================================

The first rebuild on the new tile (commit 0a2b195 with the new outline)
was read flat at SS and FF. The tile registers arrived 1 to 26 ps before
the top's at SS and were spread over 27 ps between tiles.

========  ========  ========  ========  ========  ========  ========  ========  ========
Corner    tile 0    tile 1    tile 2    tile 3    tile 4    tile 5    tile 6    tile 7
========  ========  ========  ========  ========  ========  ========  ========  ========
SS (ps)   -13.1     -13.6     -25.9     -24.6     +1.1      -3.0      -11.1     -7.7
FF (ps)   -4.1      -4.4      -15.2     -14.1     +6.2      +2.8      -4.1      -1.1
========  ========  ========  ========  ========  ========  ========  ========  ========

Two causes were found, and a third in the first attempt at a fix.

* The tree builder reaches each tile pin ahead of the top's registers by
  the tile view's latest register latency (``max_clock_tree_path``, 224 to
  228 ps at SS for the pin's slew). The tile's mean register latency,
  measured on the routed tile, is 206 ps at a sharp edge and 210 ps at the
  12 ps slew that the pin sees, so every tile lands some 15 ps early.
* The builder's 20 ps skew bound leaves the eight pins up to 24 ps apart at
  the placed tree already (tiles 2 and 3 are 18 ps ahead of the others in
  the top's placed view).
* Placement and global-route estimates price the trunks about 30% slower
  than extraction (the load of ``clkbuf_1_0_0_clk`` is 54 fF on global
  routes and 36 fF extracted, its delay 68 ps against 51 ps). The long
  nets near the root lose most, so a pin balanced on estimates moves by 10
  to 20 ps against the registers once routed.

A first fix aligned the pins after global routing, on its estimates, with
the tile's mean latency. The tiles then landed 8 to 30 ps late at SS, by
the third cause. The alignment was moved behind detailed routing: the tile
run writes its mean latency at each corner and pin slew, and after routing
delay buffers are added at each tile pin and the last one sized, on the
extracted top, until the tile mean meets the top's at both corners. Setup
and hold are repaired once more on the routed wires after it, because the
hold repairs before routing had padded tile outputs (``over_limit`` into
the stations) against tile registers that were still early, which then
missed setup by 12 ps. The table below gives the flat offsets of each
attempt (flow extraction, ps, range over the eight tiles).

======================================  ===============  ===============
Alignment                               SS               FF
======================================  ===============  ===============
tree builder only                       -25.9 to +1.1    -15.2 to +6.2
after global routing, on estimates      +8.0 to +29.5    +7.0 to +18.1
after detailed routing, SS only         -3.6 to +12.2    -2.9 to +9.9
with pin slew, sized at SS              -1.3 to +5.6     -1.5 to +9.0
closing run, both corners, sign-off     +1.4 to +8.1     -5.8 to +2.0
======================================  ===============  ===============

3 Drive outputs and hold cells
==============================

Flat timing missed by 18.1 ps at 80 ``drv_out`` endpoints. On the first
rebuild the worst drive path read, at SS in the top's own view:

::

   u_tile[2].u_tile/drv_out[21]   392.6 ps from the tile pin
   hold13617/Y  (HB1xp67)          27.6
   hold15931/Y  (HB2xp67)          42.8
   hold14374/Y  (HB1xp67)          28.7
   output959/Y  (HB1xp67)          66.0   port buffer turned delay cell
   slack                           +1.5   (flat: tile registers earlier)

The same output, routed, kept 46.7 ps of hold at FF with none of these
cells. The repairs on estimated wires had padded 783 drive outputs and
turned 1,579 of the 1,582 output port buffers into ``HB1xp67`` delay
cells. The output port buffers and their nets are now held through the
repairs before routing and freed after global routing, and hold is
repaired again on the extracted top. The SRAM inputs carried another
3,358 hold cells for the macro's 55 ps hold, with the SRAM pins 4 to 14 ps
after the registers. The SRAMs are now tapped higher in the tree, 40 to
70 ps ahead of the registers at FF, where their read data keeps about 300
ps of setup slack.

===================================  ===============  ===============
Top                                  first rebuild    closing
===================================  ===============  ===============
hold cells on SRAM inputs            3,358            12
hold cells on drive outputs          783              0
output port buffers as delay cells   1,579            0
``drv_out`` flat setup, SS, worst    -18.1            met (see below)
===================================  ===============  ===============

The flat timing check of the closing run passes in both modes at SS and
FF, with +6.3 ps setup at SS (``ilk_in`` to its register) and +8.5 ps hold
at FF. The worst output of each tile at SS lies between +10.3 ps (tile 0's
``over_limit`` into its station) and +98 ps, and where a drive output is a
tile's worst (tiles 2, 5 and 6) it keeps +68 to +73 ps. Its first reading, in the router's own timer, failed by 7.8 ps at
five accumulator paths inside the tiles, which the tile's sign-off passes
with +20.1 ps; OpenSTA reads them as sign-off does, and the check now runs
in it.

4 Congestion
============

With the tile row 4.3 um lower, the band above it kept 29 um and global
routing ended with 38 gcell edges one track over the adjusted capacity
(15% held back, every edge with free tracks), in two groups: along the top
edge of the tile row, where the tiles' north pins meet the spine, and along
the pin edges of the two middle SRAM pairs. The band was raised to 33.5 um
(the die back to 296 um), and the top's rows now stop 2.5 um short of each
macro, which cleared the first group. Partial and soft placement
blockages at the same places were tried first: the partial one failed
detailed placement, because taps stand under it, and the soft one gave 15
edges. The SRAM pin channels went from 16 to 20 um, which left the last
edges at the pin edge of SRAM 3 itself, where the macro's pins take most
of the gcell's tracks.

=======================================  ===================
Top floorplan                            Edges over at end
=======================================  ===================
band 29 um, pin channels 16 um           38
band 33.5 um                             11
soft blockages over both groups          15
rows 2.5 um from the macros              13
pin channels 20 um                       5
=======================================  ===================

Of the last five edges, four lie on the pin edge of SRAM 3 and one at the
east edge of SRAM 1, one track over each, with free tracks on every one.
Detailed routing ends with no violation. They are listed as open in the
README.
