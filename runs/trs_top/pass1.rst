=============================================
Release 2.0: first full pass at both levels
=============================================

The 128-channel design was taken through synthesis, layout to GDS and one
complete ``signoff run`` of each level in both modes, twice. The first
pass ran in the working tree while the register-port change and the
bench were still being written, and found the layout's problems early.
The second ran from a clean clone of commit ``8d4e937`` (RTL of
``cd02593``, the frozen RTL) with an empty build folder, and is the one
recorded in ``runs/signoff.csv``. Both levels' layout scripts are those
of release 1.1 with the new outlines; the tile is described in
``runs/trs_tile/pass1.rst``.

1 Top floorplan
===============

The top is 743.4 x 343.5 um: eight 82.944 um tiles 9.97 um apart with a
5 um strip at each end, and the 216 um tile row, the 33.5 um band, the
84 um SRAM row and two 5 um strips in height. The bump array grew to 15
columns and 7 rows at 50 um. The ``over_limit`` path from tile 0 to its
station, the top's worst path in 1.0 (+5.1 ps over about 158 um), grows
to about 173 um, so each tile's report now takes a collection register of
its own on the way. The placement hook keeps those registers out of the
station regions; the first placement had left all eight in them, because
synthesis puts the reset gate between the tile pin and the register, and
the search now looks one cell back. The path no longer shows among the
worst.

The top reached GDS in about twelve minutes at four threads. Global
routing ended with one track over on one gcell edge, detailed routing
with no violation.

2 Sign-off, second pass
=======================

The lines below are the verdicts of the two whole runs from the clean
clone (the two ran side by side).

.. code-block:: text

   SIGNOFF FAIL trs_tile (not signed off): 24 passed; failed: gatesim
   SIGNOFF FAIL trs_top (not signed off): 25 passed; failed: gatesim, slack, levels

The failures fall in three classes.

==================  =========  ============================================================
Class               Check      Cause and state
==================  =========  ============================================================
bench on netlists   gatesim    Every gate-level run, from random starts, failed at the
                    (both)     first ``reg_clk`` edges with ``csr_rdata changed ... without
                               an acknowledge of its own``. The bench's port monitor judged
                               the read-data register before the power-on reset had reached
                               the bridge through its synchronizer. The monitor now starts
                               at the first ``reg_clk`` edge after that reset (commit
                               ``e704ed5``); gate simulation was not run again on it.
timing              slack      Setup at SS, -14.4 ps on ``rx_in_data[127]`` to tile 0's
                    (top)      receive pin, 11 endpoints, -71 ps in all. The hold repair
                               before routing had made the port buffers weak hold cells
                               (``HB1xp67``), and the repair on the routed top did not win
                               the setup back. The flow's own report reads -0.9 ps. Listed
                               in ``signoff/pending`` for the flow gate; to be closed with
                               the layout.
order of runs       levels     The top's run started before the tile's had finished, so it
                    (top)      found no judged run of the tile's GDS, and its power counted
                               each tile only by the tile's Liberty. The top's power, IR
                               and levels were run again once the tile's run had ended
                               (section 3).
==================  =========  ============================================================

Everything else passed at both levels, among it placement, routing, DRC
on the sampled windows, LVS, equivalence, the RTL check, clocks,
electrical, the port budgets in both modes, bench, coverage, mutants,
power and IR.

====================================  ================  ====================
Figure (second pass)                  Tile              Top
====================================  ================  ====================
synthesized cells                     62,616            18,522
placed cells                          69,079            30,584 (the top's own)
cell area, utilization                10,938 um2, 62.8%  4,822 um2 and macros, 62.9%
setup, func SS                        +15.3 ps          -14.4 ps
hold, func FF                         +4.9 ps           +8.4 ps
setup, shift SS                       +6.70 ns          +237 ps
clock skew, port skew                 27.5, 13.5 ps     50.0, 26.8 ps
clock slew at TT                      27.2 ps           31.0 ps
router and DRC faults                 0                 0
power at TT, full width               30.2 mW           see section 3
static IR drop                        0.32% (0.45%)     see section 3
mutants, all and control              86.7%, 85%        90%, 90%
====================================  ================  ====================

The tile's worst setup path is ``reload_data[104]`` into its entry
register and its worst hold path ``reload_data[62]`` into its entry
register. The top's worst hold path at FF runs from SRAM 5's read-data
register to its write-data register.
