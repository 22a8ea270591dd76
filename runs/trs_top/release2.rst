===================
Release run of 2.0
===================

Release 2.0 was built and judged by one ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of ``5ccb69d`` under the work area, with an empty build
folder, from 20:54 UTC on 2026-12-26 to 00:02 UTC on 2026-12-27. The clone held no file
that the commit does not hold. The run synthesized both levels, laid out
the tile, wrote its views, synthesized and laid out the top, and ran the
tile's whole sign-off, then the top's, with the project's checks beside
and after them. Each check's log and verdict are in
``build/logs/signoff/`` of that clone. ``make signoff`` printed FAIL and
ended with exit 2, because the hand-off model check failed (section 4). Every other
step passed.

The layouts of both levels are identical to those of the closing run of
``57802b5`` (the same DEF of each level, byte for byte), because the flow's
inputs did not change and the flow runs at a fixed thread count. The
figures of the layouts therefore equal those of that run. The bench, its
mutants and the checks changed since.

1 Sign-off
----------

The verdict lines of the two whole runs are listed below.

.. code-block:: text

   SIGNOFF PASS trs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The check lines of the top's run, in the order in which they ended, are
listed below. Times count from the run's start.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 24 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 28 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  crossings    7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  rtl          6 of 6 items passed, 131 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  lvs          7 of 7 items passed, 888 s
   PASS  parasitics   3 of 3 items passed, 1368 s
   PASS  electrical   13 of 13 items passed, 1368 s
   PASS  slack        42 of 42 items passed, 1369 s
   PASS  corners      11 of 11 items passed, 1369 s
   PASS  macros       11 of 11 items passed, 1533 s
   PASS  bench        16 of 16 items passed, 1657 s
   PASS  exceptions   3 of 3 items passed, 1784 s
   PASS  clocks       16 of 16 items passed, 1785 s
   PASS  constrained  19 of 19 items passed, 1785 s
   PASS  sdc          21 of 21 items passed, 1788 s
   PASS  coverage     3 of 3 items passed, 1866 s
   PASS  power        4 of 4 items passed, 2016 s
   PASS  gatesim      24 of 24 items passed, 2279 s
   PASS  routing      6 of 6 items passed, 2310 s
   PASS  ir           2 of 2 items passed, 2791 s
   PASS  mutants      2 of 2 items passed, 3359 s
   PASS  drc          3 of 3 items passed, 4846 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The locked limits (lock), the levels and both outline goals passed. The
tile's run took 44 minutes and the top's 81, the top's starting after the
tile's had been judged. The main figures are listed below.

=====================================  ==================  ==================
Figure                                 trs_tile            trs_top
=====================================  ==================  ==================
setup slack, func SS                   +15.3 ps            +10.0 ps
hold slack, func FF                    +4.9 ps             +8.5 ps
setup slack, shift SS                  +6.70 ns            +240.6 ps
port skew, clock slew at TT            13.5 ps, 27.2 ps    24.7 ps, 29.9 ps
die area (goal)                        17,915.9 um2        255,357.9 um2
                                       (17,950)            (255,400)
power at TT, peak window               30.18 mW            320.4 mW
static IR drop at peak                 0.32%               1.42%
mutants, all and control               96.7%, 85%          90%, 90%
line and branch coverage               100%, 100%          99.3%, 98.5%
bench, twelve runs                     33.9 s              37.7 s
router DRC, drc                        0, 0                0, 0 (525 of 2,625
                                                           windows)
=====================================  ==================  ==================

2 Project checks
----------------

The checks are listed below with their verdict and wall time, in the three
groups of the run.

=================================  =======  ==========  ==========================================
Check                              Verdict  Time        Result
=================================  =======  ==========  ==========================================
beside the top's sign-off
``bist-netlist``                   PASS     36 s        8 runs, every fault located (section 5)
``longest-firing``                 PASS     21 s        587,265 cycles, swap one edge after the
                                                        last pulse
``ilk-count-wrap``                 PASS     239 s
``mutant-proofs``                  PASS     5 s         the top's period-counter proofs
``power-width1-tile``              PASS     2,687 s     34.69 mW
``check-scan-shift``               PASS     12 s        72 chains, longest 1,942
``check-reset-x``                  PASS     3 s
``check-slvt-share``               PASS     5 s         0% SLVT
``check-floorplan-targets``        PASS     2 s
``check-flow-gate``                PASS     1 s
after it
``handoff``                        PASS     318 s       25 views and the manifest
``check-flat-timing``              PASS     890 s       func +9.8 ps setup SS, +8.4 ps hold FF
``check-clock-tree-sharing``       PASS     32 s        tiles -1.3 to +9.1 ps SS, -5.4 to +0.9 ps
                                                        FF; SRAMs 84.0 to 104.5 ps SS, 46.2 to
                                                        62.2 ps FF ahead
``check-ir-maps``                  PASS     4 s         worst 1.93% VDD, 1.90% VSS at 1.25 x peak
``check-liberty-model``            FAIL     1,479 s     models up to 24.6 ps, tile views up to
                                                        21.6 ps off flat timing (section 4)
``test-checks``                    PASS     1,320 s     each of 15 cases failed on its fault
``correlate-trs_tile``,            PASS     8 s, 7 s    top setup gap -4.0 ps mean, hold +1.2 ps
``correlate-trs_top``                                   with the port budgets set again
last
``power-width1-top``               PASS     1,237 s     360.25 mW, each tile counted at 34.69 mW
``check-ir-maps-width1``           PASS     5 s         worst 2.18% VDD, 2.15% VSS at 1.25 x peak
=================================  =======  ==========  ==========================================

3 Hand-off views
----------------

``make handoff`` wrote 14 views of the top and 11 of the tile into
``build/handoff`` with ``MANIFEST.txt``, every one from the routed
databases of the run (top ``212b3d5e``, tile ``2ee6a102`` by SHA-256) and
commit ``5ccb69d``. The top has its merged GDS, abstract LEF, netlist,
parasitics at SS, TT and FF, the SDC of both modes and six timing models
(``func`` and ``shift`` at SS, TT and FF). The tile has its database, DEF,
GDS, LEF, netlist, parasitics at three corners and its three timing views.
The parasitics of both levels are sign-off's own.

4 Model check
-------------

``make check-liberty-model`` held the six timing models of the top to flat
timing of the routed top in OpenSTA, with sign-off's netlists and
parasitics, and the tile's three views to the tile timed alone at the
worst slew and load that the flat top gives each tile pin, at 20 ps slew
and 4 fF load elsewhere and a 5 ps tolerance. It took 1,479 s with two
flat sessions at a time. Every driver with a load was fully annotated in
every session. The check failed at every mode and corner. The ranges of
model minus flat, in ps, are listed below.

========  ==============  ==============  =============  =============  ======
View      Setup           Hold            Output, late   Output, early  Beyond
========  ==============  ==============  =============  =============  ======
func SS   -0.1 to +5.6    -0.2 to +0.8    -0.1 to +24.6  -0.2 to +21.7  241
func TT   -0.1 to +3.6    -0.2 to +0.7    +0.1 to +15.7  -0.5 to +13.4  180
func FF   -0.1 to +2.5    -0.1 to +0.3    +0.2 to +11.7  0.0 to +10.4   148
shift SS  -0.5 to +7.3    -0.2 to +0.8    +0.6 to +24.6  -0.2 to +21.7  240
shift TT  -0.2 to +4.7    -0.2 to +0.7    +0.4 to +15.7  -0.5 to +13.4  180
shift FF  -0.2 to +3.4    -0.1 to +0.3    +0.5 to +11.7  0.0 to +10.4   148
tile SS   -11.4 to +19.2  -16.9 to +10.2  -5.0 to +21.6  -4.7 to +19.5  907
tile TT   -6.8 to +13.0   -10.4 to +6.2   -4.1 to +13.8  -3.8 to +12.3  516
tile FF   -3.8 to +9.0    -7.9 to +3.6    -3.1 to +9.7   -3.2 to +8.5   281
========  ==============  ==============  =============  =============  ======

The largest differences are ``rx_out_data[103]`` late output (model
836.99 ps, flat 812.40 ps) for the top at SS, ``scan_out[56]`` at FF
(547.70 against 536.03 ps), and the tile's ``rx_out_data[170]`` late output
(499.59 against 477.99 ps at SS, 276.61 against 266.87 ps at FF). The
causes were found on the same netlists and parasitics:

- The top's models are written by the router, which counts a net that
  crosses a tile boundary with about twice its load when each tile's
  parasitics are read under the top's. At tile 7's output buffer of
  ``rx_out_data[103]`` it read 8.40 fF where OpenSTA read 4.41 fF, and the
  buffer took 58.8 ps instead of 46.4 ps. Reading the files in the other
  order changed nothing. The top's setup and hold arcs, whose paths end
  inside the tiles, agree within 0.8 ps but for a few shift setup arcs.
- The tile's views are written in the tile flow from the router's own
  extraction, which holds 11 to 15% more wire capacitance than sign-off's.
  The tile timed alone in the router and in OpenSTA on sign-off's
  parasitics agrees within 1 ps (+16.03 against +15.32 ps at the worst
  setup endpoint, the same arrival at ``rx_out_data[170]``).
- OpenSTA's own model writer was tried on the shift model at SS. It was
  6 to 76 ps off flat timing on every arc class and was not used.

A late output arc in a model is pessimistic for the chip's setup and
optimistic for its hold, by up to 10.4 ps at FF for the top. The top's
sign-off times the tiles by the tile's views, so its figures at the tile
pins can be optimistic by up to 11.4 ps for setup at SS and 7.9 ps for
hold at FF. Flat timing, which links the routed netlists with sign-off's
parasitics and no view, passes every mode and corner (+9.8 ps setup at SS,
+8.4 ps hold at FF), and is the reference for both. The fix, not made in
this release, is to write the tile's views from sign-off's parasitics after
the tile's sign-off, and the top's models with a timer that reads split
parasitics correctly or from one stitched file.

Correction, found after this run on its own sign-off files (record Second
release run of 2.0, section 4): the router did not double-count. The tile
alone holds 7.55 fF of wire on that net, with the coupling capacitance at
its port node, and the router's 7.89 fF is that plus the top's 0.34 fF.
OpenSTA, reading the two files with ``read_spef -path``, lost the coupling
at the tile's port node (3.91 fF), and the check set its output loads
after a first timing update, which OpenSTA does not follow. Both put the
flat side of this check early. The flat timing check read the two files
the same way; on the joined file it gives +9.8 ps setup at SS and +7.9 ps
hold at FF on these layouts.

5 Memory BIST on the final netlist
----------------------------------

The eight runs of ``make bist-netlist`` on the netlists written from the
run's routed databases are listed below. Each injected stuck-at fault was
reported at its macro, data bit, first failing word and expected value,
and the fault-free run reported none.

============  ===================================  ===================================
Run           Injected (macro, word, bit, value)   Reported (macro, bits, first word,
                                                   expected value)
============  ===================================  ===================================
fault_free    none                                 none
stuck_at_0    2, 141, 77, stuck at 0               2, 77, 141, 1
stuck_at_1    5, 58, 19, stuck at 1                5, 19, 58, 0
data_bit_0    7, 0, 0, stuck at 1                  7, 0, 0, 0
data_bit_127  0, 255, 127, stuck at 0              0, 127, 255, 1
middle_bit    3, 77, 64, stuck at 1                3, 64, 77, 0
two_macros    1, 200, 96, stuck at 0;              1, 96, 200, 1;
              6, 3, 31, stuck at 1                 6, 31, 3, 0
two_bits      4, 12, 94, stuck at 0;               4, bits 33 and 94, 170, 0
              4, 170, 33, stuck at 1
============  ===================================  ===================================

6 What failed or was not run
----------------------------

- The model check failed (section 4), so ``make signoff`` did not end
  with exit 0.
- The tile's mutant proofs were committed after ``5ccb69d`` and were not
  part of this run; ``make mutant-proofs`` at a later commit runs them.
- Global routing of the top ends with two gcell edges one track over the
  adjusted capacity (``closure2.rst``, section 5).
- Review row F6 has no run.
