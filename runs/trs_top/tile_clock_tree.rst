==============================================
Tile clock tree: alignment at both corners
==============================================

The release run of 2.1 passed sign-off at both levels but failed the
clock-tree-sharing check: the tile registers arrived 0.7 ps before to
15.2 ps after the top's mean at SS and 11.8 to 33.1 ps after it at FF,
against a window of 10 ps. This record gives the cause, the new clock plan
of the top and the layouts that were judged. The tile is unchanged (DEF
``8da804d7``), so every run below reads the tile's sign-off of the 2.1
release run.

1 Cause
-------

Two causes were found on the layout of release 2.1.

* The alignment read the router's own extraction, which held 10 to 15% less
  capacitance on the long clock nets than sign-off's (27.2 against 31.2 fF
  on ``clknet_3_2__f_clk``). Read from sign-off's parasitics, every tile pin
  arrived 15 to 19 ps later than the flow had aligned it.
* The tile pins hung on the register tree's trunks. Wire delay is the same
  at both corners and a buffer's is about 1.7 times longer at SS, so two
  paths meet at both corners only if they hold the same share of wire. The
  path to tile 7's pin held 77 ps of wire and 159 ps of cells at SS (sign-off
  parasitics, traced stage by stage), and the tile's own tree adds more
  wire, while the top's register paths are mostly cells. Aligned at SS the
  tiles were 12 to 18 ps later at FF than at SS, so no delay at the pins
  could put them inside the window at both corners.

===============  ===========  ===========  ===========  ===========
Tile 7 pin path  cells SS     cells FF     wire SS      wire FF
===============  ===========  ===========  ===========  ===========
five buffers     159.1 ps     92.7 ps      76.8 ps      75.7 ps
===============  ===========  ===========  ===========  ===========

2 Fix
-----

The tile pins now have a tree of their own (``flow/top/clock_tree.tcl``
takes them off the tree builder's sinks, ``flow/top/cts.tcl`` builds it).
A head buffer beside the root and three buffers down the gap between SRAMs
3 and 4 reach a split point in the band. From there a binary tree of
``BUFx12f`` along the band, one buffer every 95 um or less, gives the eight
pins paths of the same wire and cells, with a leaf buffer at each pin. The
register tree's root is fed from the split point through delay buffers and a
90 um detour east along the band, whose wire stands for the wire of the
tile's own tree.

On the routed top (``flow/top/clock_align.tcl``) the layout is written as
DEF and extracted by openroad with the kit's rules and the platform's via
resistances, as sign-off extracts it, and read back. Root delay buffers are
added while the tiles are late, then delay buffers and masters (LVT or RVT,
x2 to x12) at each tile pin bring each tile to the top's mean at both
corners.

3 Layouts
---------

Each layout below was built with ``make top-finish`` on the tile of the
2.1 release run, and judged at the alignment on the routed top (the flow's
figures, on sign-off's extraction) and then by sign-off's slack.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Layout
     - Result
   * - chains from the root, one a tile, a buffer every 40 um
     - stopped at the tree: the longest chain took 421 ps at SS on placement
       estimates, which would have put the registers near 880 ps
   * - binary tree, root delay only
     - tiles 29 to 41 ps late at SS and 32 to 41 ps at FF, within 3 ps of each
       other at both corners; root delay buffers moved SS almost twice as far
       as FF
   * - binary tree, 90 um detour, its end moved by the alignment
     - dropped: a 14 um move changed nothing and a 76 um move changed the
       registers by 70 ps, since the detour's slew moved the next buffer too
   * - binary tree, fixed 90 um detour, root delay and pin trims
     - tiles -1.5 to +0.9 ps from the mean at SS and +0.4 to +2.7 ps at FF in the
       flow; sign-off's clock-tree-sharing check
       -2.0 to +0.2 ps at SS and -1.5 to +1.6 ps at FF; sign-off slack failed
       hold by 4.0 ps at FF (``trig_in`` to ``u_sequencer.trigger_q``), and
       flat timing by 4.8 ps on the same path; every other flat path passed
   * - one drop buffer, a climb buffer in the detour, 140 um detour,
       setup and hold balanced on the trigger and interlock inputs
     - tiles -2.2 to +0.7 ps at SS and +0.1 to +1.8 ps at FF in the flow;
       ``trig_in`` 10.5 ps hold and
       12.4 ps setup, ``ilk_in`` 11.7 and 11.6 ps (flow); kept, section 4

4 Kept layout
-------------

The kept layout is built at ``7bdeeb9`` (top DEF ``3d55d9a8``, rebuilt
byte-identical in a clean clone by CI). It was judged by a whole sign-off
run of ``trs_top`` against the tile of the 2.1 release run, by the
clock-tree-sharing check and by flat timing on sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Kept layout
   * - tile registers against the top's mean, SS
     - -0.7 to +15.2 ps
     - -3.2 to -0.5 ps
   * - tile registers against the top's mean, FF
     - +11.8 to +33.1 ps
     - -2.8 to +0.0 ps
   * - SRAM clock pins ahead of the mean, SS / FF
     - 90.0 to 105.1 / 52.3 to 65.5 ps
     - 81.9 to 109.8 / 43.1 to 62.2 ps
   * - sign-off setup at SS (worst path)
     - +10.3 ps (``ilk_in``)
     - +4.0 ps (``rx_in_data[88]`` into tile 0)
   * - sign-off hold at FF (worst path)
     - +8.3 ps
     - +9.1 ps (``trig_in``)
   * - flat timing, ``func``, setup SS / hold FF
     - +5.8 / +8.8 ps
     - +4.8 / +7.0 ps
   * - flow's final report, setup (router's extraction)
     - positive
     - -3.75 ps (tile 7 to ``scan_out[58]``), listed in ``signoff/pending``

The setup margin at the ports of the receive bus fell because the clock
paths of the top's registers and of the tile registers now share only the
head and the drop, about 70 ps at SS, where they shared about 85 ps of
trunk before, and both are longer (624 ps at SS against 496), so the
5% variation on the unshared part costs about 6 ps more on a path from a
port into a tile. The reviewed cases of the changed plan are rows G6 to G10
of the design review.

The whole sign-off run of ``trs_top`` on this layout (``signoff run
signoff/trs_top.toml -j 8``, 07:26 to about 10:15 UTC) passed 28 checks and
failed two, both because the tile's sign-off folder was copied from the
2.1 release run rather than made in the same build:

.. code-block:: text

   FAIL  levels  fail trs_tile: no run of its own has judged this GDS
   FAIL  record  fail power_mw: 79.375, recorded as 333.09 (within 6.66)
   figures: setup_slack_ns=0.003961 hold_slack_ns=0.009111 cell_area_um2=4898.8

The top's IR drop was 1.62% (1.40% in 2.1), the clock insertion 624.1 ps
at SS and 405.4 ps at FF, the clock slew at most 30.1 ps and the port skew
15.7 ps. Global routing ended with 18 gcell edges one track over, as in
2.1, and the detailed router with no violation. Not run on this layout:
the release run, the hand-off views and the model check, the IR maps, the
width-1 power, and the checks on their bad inputs. They ran in the release
run of 2.2, which rebuilt this layout byte for byte
(``runs/trs_top/release2_2.rst``).
