=============================================
Release 2.0: first full pass at both levels
=============================================

The 128-channel design was taken through synthesis, layout to GDS and one
complete ``signoff run`` of each level in both modes, twice. The first
pass ran in the working tree while the register-port change and the
bench were still being written, and found the layout's problems early.
The second ran in a clean clone with an empty build folder: both levels
were synthesized and laid out at commit ``cd02593`` (the frozen RTL), and
the clone was then moved to ``8d4e937``, which changed only the bench, the
model and the sign-off's power workload, so no layout input changed and
the make rules, which go by content, rebuilt nothing before sign-off. It
is the one recorded in ``runs/signoff.csv``. Both levels' layout scripts are those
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

========================  =================  ===========================
Figure (second pass)      Tile               Top
========================  =================  ===========================
synthesized cells         62,616             18,522
placed cells              69,079             30,584 (the top's own)
cell area, utilization    10,938 um2, 62.8%  4,822 um2 and macros, 62.9%
setup, func SS            +15.3 ps           -14.4 ps
hold, func FF             +4.9 ps            +8.4 ps
setup, shift SS           +6.70 ns           +237 ps
clock skew, port skew     27.5, 13.5 ps      50.0, 26.8 ps
clock slew at TT          27.2 ps            31.0 ps
router and DRC faults     0                  0
power at TT, full width   30.2 mW            320.4 mW (section 3)
static IR drop            0.32% (0.45%)      1.39% (1.95%), section 3
mutants, all and control  86.7%, 85%         90%, 90%
========================  =================  ===========================

The tile's worst setup path is ``reload_data[104]`` into its entry
register and its worst hold path ``reload_data[62]`` into its entry
register. The top's worst hold path at FF runs from SRAM 5's read-data
register to its write-data register.

3 Power, IR and levels of the top, run again
============================================

``signoff run signoff/trs_top.toml --only power,ir,levels`` ran once the
tile's whole run had ended, on the same layouts, into a folder of its own.
It counted each tile at the 30.18 mW of the tile's run.

.. code-block:: text

   PASS  power        4 of 4 items passed
         note: each trs_tile counts with the 30.18 mW of its own run
   PASS  ir           2 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail trs_tile: .../signoff/trs_tile/report.json says FAIL
   figures: power_mw=320.41

The top draws 320.4 mW at TT over the peak-load window, with 4 mW for each
SRAM read, against the plan's estimate of about 335 mW. Its static drop
is 1.39% on VDD against its 1.95% share. The level check now fails only
because the tile's run failed in gate simulation. ``runs/signoff.csv``
holds the figures that the whole run recorded, so its top power
(79.0 mW) is the figure without the tiles; the rerun's figure is the one
above.

4 Project checks
================

The project's own checks ran on the layouts and sign-off outputs of the
second pass, in the clone. Their verdicts are listed below.

=========================  =======  ===================================================
Check                      Verdict  Figures
=========================  =======  ===================================================
scan shift                 pass     tile 8 chains of 1,941 or 1,942 flops; top 72
                                    chains, its own 7 of 985 or 986 on clk and 1 of 87
                                    on reg_clk, each shows its pattern after exactly
                                    its length
four-state reset           pass     ``drv_out``, ``rx_out_valid``, ``trig_out``,
                                    ``ilk_out`` and ``csr_ack`` known and 0 from their
                                    reset edges, RTL and netlist, 3 runs
clock-tree sharing         fail     tile registers -3.4 to +9.3 ps of the top's mean at
                                    SS and -5.4 to -1.6 ps at FF (window 10 ps); SRAM
                                    clock pins 86 to 163 ps early at SS (window 50 to
                                    150 ps, SRAMs 6 and 7 over) and 48 to 89 ps at FF
flat timing                fail     func SS setup -11.7 ps, 9 endpoints (``rx_in`` into
                                    tile 0), hold +30.1 ps; func FF setup +133.4 ps,
                                    hold +8.4 ps; shift SS +237.1 / +30.1 ps, shift FF
                                    +434.8 / +8.4 ps
IR maps, full width        pass     worst total 1.93% (VDD, tile 0) and 1.90% (VSS,
                                    tile 0) at 1.25 times peak, limit 3%; top 1.39%
                                    VDD, 1.26% VSS; tile 0.31% and 0.32%
memory BIST on netlists    pass     every injected fault located, 7 runs
SLVT share                 pass     0% at both levels
floorplan targets          pass     both levels
flow gate                  fail     top setup -0.90 ps at ``8d4e937``; listed in the
                                    pending list from ``12e5703`` on, where it passes as
                                    open
=========================  =======  ===================================================

Flat timing names 6,176 drivers without parasitics, 772 in each tile and
none at the top, each without a load (unused adder outputs). The
hand-off views were not built, so the Liberty model check did not
run. The width-1 power and IR runs (``make power-width1``) were started
after the checks above and had not finished when this record was
written, so the IR maps at width 1 are not part of this pass. The
full-width IR maps at every tile position are committed in
``doc/figures/ir/``.
