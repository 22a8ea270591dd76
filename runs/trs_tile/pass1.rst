==========================================
Tile at 128 channels: first full pass
==========================================

The tile's RTL at 128 channels is the released tile's with only the
sizing parameter changed. Synthesis gave 62,616 cells, 15,535 flops and
9,186 um2 (``runs/sizing.rst``). The outline was set from the first
placement, with the released tile's growth from placement to routing:

=================================  =============================
Step                               Figure
=================================  =============================
placed cells, first placement      10,758 um2
expected after routing (x 1.024)   11,020 um2
core at 63%                        17,490 um2
chosen die                         82.944 x 216 um (1:2.60)
chosen core                        82.08 x 213.84 um, 17,552 um2
=================================  =============================

Placed timing at SS, with scan flops, clock gates, 5% OCV and the 20 ps
uncertainty, was -13.7 ps (2% of the period), on a channel's own
accumulator logic. The long north-south runs of the taller tile had room:
the worst path into the drive bank, the cluster reset fan-out from the
northern clusters, had +84 ps, and the fire and reload paths did not show
among the 600 worst endpoints. No stage was added in the tile, so the fire
latency (4 cycles), the cutoff latency (3 cycles) and the drive path stay
as they were, equal in every channel. The 256 ``drv_out`` outputs
estimated -3 ps against their port budget at placement.

The first layout then ran through clock tree, routing and GDS in about
four minutes at eight threads, with no change to the layout scripts but
the outline. The flow's last report read +12.7 ps of setup, and global
routing ended without overflow. The clock insertion is 239 to 251 ps at
SS and 154 to 162 ps at FF, by pin slew.

Sign-off
========

Two whole runs of ``signoff run signoff/trs_tile.toml`` were made. The
first, on the working tree, read the layout above with a bench and model
that were being rewritten for the top's new rules, so its function checks
failed on the bench and not on the tile. Its layout checks all passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  crossings    2 of 2 items passed
   PASS  rtl          5 of 5 items passed
   PASS  equiv        5 of 5 items passed
   FAIL  bench        ... ilk_out 0, expected 1
   SIGNOFF FAIL trs_tile (not signed off): 20 passed; failed: bench,
     coverage, mutants, gatesim, power, ir, record

The ``ilk_out`` miss was the bench's model, which did not yet count the
top's new over-limit collection register (the report reaches the
sequencer one cycle later, and ``ilk_out`` rises one cycle later with
it). Coverage, mutants, gatesim, power and ir need a passing bench and
failed with it, and record compared with the figures of release 1.0.

=====================  ============  ================================
Figure (first run)     Value         Note
=====================  ============  ================================
setup slack, func SS   +15.3 ps
hold slack, func FF    +4.9 ps
setup slack, shift SS  +6.70 ns
utilization            62.78%        10,938 um2 of cells
wire length            333,494 um
router and DRC faults  0
clock skew             27.5 ps
=====================  ============  ================================

The second run is the one from a clean checkout, recorded in
``runs/trs_top/pass1.rst`` with the top's.
