==========================
Second release run of 2.0
==========================

Release 2.0 was built and judged again by one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``444b329`` under the work
area, with an empty build folder, from 02:29 UTC to 06:42 UTC on
2026-12-27. The clone held no file that the commit does not hold. The first
release run, of ``5ccb69d`` (record Release run of 2.0), had failed the
hand-off model check alone. ``444b329`` changes the hand-off, the checks
that time the top flat, and the model check; the RTL, the constraints, the
flow and sign-off's inputs are those of ``5ccb69d``. ``make signoff`` printed FAIL and ended with exit 2: every step passed, the
model check among them, but ``test-checks``, which stopped at its tenth
case (section 2).

The layouts of both levels are identical to those of the first release run
(the same DEF of each level, byte for byte, and the same tile views of the
tile flow), because the flow's inputs did not change and the flow runs at a
fixed thread count. The figures of the layouts and of sign-off therefore
equal those of that run, and ``runs/signoff.csv`` as recorded by this run
is unchanged.

1 Sign-off
----------

The verdict lines of the two whole runs are listed below.

.. code-block:: text

   SIGNOFF PASS trs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The check lines of the top's run, in the order in which they ended, are
listed below. Times count from the top run's start.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  crossings    7 of 7 items passed, 104 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  electrical   13 of 13 items passed, 298 s
   PASS  corners      11 of 11 items passed, 301 s
   PASS  rtl          6 of 6 items passed, 303 s
   PASS  slack        42 of 42 items passed, 303 s
   PASS  grid         7 of 7 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 1137 s
   PASS  macros       11 of 11 items passed, 2184 s
   PASS  coverage     3 of 3 items passed, 2549 s
   PASS  bench        16 of 16 items passed, 2626 s
   PASS  exceptions   3 of 3 items passed, 2653 s
   PASS  clocks       16 of 16 items passed, 2653 s
   PASS  constrained  19 of 19 items passed, 2654 s
   PASS  sdc          21 of 21 items passed, 2656 s
   PASS  gatesim      24 of 24 items passed, 3347 s
   PASS  power        4 of 4 items passed, 3455 s
   PASS  routing      6 of 6 items passed, 3484 s
   PASS  ir           2 of 2 items passed, 4094 s
   PASS  mutants      2 of 2 items passed, 4500 s
   PASS  drc          3 of 3 items passed, 5881 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The locked limits (lock), the levels and both outline goals passed. The
tile's run took 85 minutes and the top's 98, the top's starting after the
tile's had been judged (44 and 81 in the first run; CI and the checks of
the changes shared the machine with this one). The figures are those of the first release
run (record Release run of 2.0, section 1): setup +15.3 ps (tile) and
+10.0 ps (top) at SS, hold +4.9 and +8.5 ps at FF, 320.4 mW at TT.

2 Project checks
----------------

The checks are listed below with their verdict and wall time, in the three
groups of the run, as ``build/logs/signoff/*.verdict`` of the clone holds
them.

=================================  =======  ==========  ==========================================
Check                              Verdict  Time        Result
=================================  =======  ==========  ==========================================
beside the top's sign-off
``bist-netlist``                   PASS     44 s        8 runs, every fault located (section 5)
``longest-firing``                 PASS     26 s        587,265 cycles, swap one edge after the
                                                        last pulse
``ilk-count-wrap``                 PASS     695 s
``mutant-proofs``                  PASS     11 s        the top's and the tile's proofs
``power-width1-tile``              PASS     3,736 s     34.69 mW
``check-scan-shift``               PASS     15 s        72 chains, longest 1,942
``check-reset-x``                  PASS     6 s
``check-slvt-share``               PASS     7 s         0% SLVT
``check-floorplan-targets``        PASS     2 s
``check-flow-gate``                PASS     0 s
after it
``flat-parasitics``                PASS                 three flat SPEFs joined
``handoff``                        PASS     412 s       28 views and the manifest
``check-flat-timing``              PASS     948 s       func +9.8 ps setup SS, +7.9 ps hold FF;
                                                        shift +240.6 ps, +7.9 ps
``check-clock-tree-sharing``       PASS     33 s        tiles -1.3 to +9.1 ps SS, -5.4 to +0.9 ps
                                                        FF; SRAMs 84.0 to 104.5 ps SS, 46.2 to
                                                        62.2 ps FF ahead
``check-ir-maps``                  PASS     5 s         worst 1.93% VDD, 1.90% VSS at 1.25 x peak
``check-liberty-model``            PASS     1,455 s     models within 1.17 ps, tile views within
                                                        0.76 ps of flat timing (section 4)
``test-checks``                    FAIL     124 s       stopped at its tenth case (section 6)
``correlate-trs_tile``,            PASS     6 s, 6 s    top setup gap -4.0 ps mean, hold +1.2 ps
``correlate-trs_top``
last
``power-width1-top``               PASS     1,249 s     360.25 mW, each tile counted at 34.69 mW
``check-ir-maps-width1``           PASS     4 s         worst 2.18% VDD, 2.15% VSS at 1.25 x peak
=================================  =======  ==========  ==========================================

The flat parasitics are built by ``make flat-parasitics`` in the run's own
recipe, between the top's sign-off and the checks after it, so it has no
verdict file; the checks that read them passed. The IR maps in
``doc/figures/ir/`` and ``doc/figures/ir/width1/`` are this run's.

3 Hand-off views
----------------

``make handoff`` wrote 17 views of the top and 11 of the tile into
``build/handoff`` with ``MANIFEST.txt`` in 412 s, every one from the routed
databases of the run (top ``212b3d5e``, tile ``2ee6a102`` by SHA-256, as in
the first run) and commit ``444b329``. The top has its merged GDS, abstract
LEF, netlist, its own parasitics and the flat parasitics at SS, TT and FF,
the SDC of both modes and six timing models (``func`` and ``shift`` at SS,
TT and FF). The tile has its database, DEF, GDS, LEF, netlist, parasitics
at three corners and three timing views written from its sign-off
parasitics. The join of each flat file reported 8 tile instances, 35,707
top nets and 70,406 tile nets each, with 7,592 tile pins joined into 5,677
top nets.

4 Model check
-------------

``make check-liberty-model`` held the six timing models of the top to flat
timing of the routed top in OpenSTA, with sign-off's netlists and the flat
parasitics joined from sign-off's SPEFs, and the tile's three views to the
tile timed alone at the worst slew and load that the flat top gives each
tile pin, at 20 ps slew and 4 fF load elsewhere and a 5 ps tolerance.
It took 1,455 s with two flat sessions at a time and passed. Every driver
with a load was fully annotated in every session. The ranges of model minus flat, in ps, are listed below.

========  ======  ==========================================  ======
View      Arcs    Largest difference                          Beyond
========  ======  ==========================================  ======
func SS   11,176  +0.99 ``scan_out[24]`` late output          0
func TT   11,176  -1.17 ``scan_out[63]`` early output         0
func FF   11,176  +0.80 ``scan_out[65]`` late output          0
shift SS  2,978   +0.99 ``scan_out[24]`` late output          0
shift TT  2,978   -1.17 ``scan_out[63]`` early output         0
shift FF  2,978   +0.80 ``scan_out[65]`` late output          0
tile SS   3,792   -0.76 ``scan_out[6]`` early output          0
tile TT   3,792   -0.47 ``scan_out[6]`` early output          0
tile FF   3,792   -0.49 ``scan_out[6]`` early output          0
========  ======  ==========================================  ======

In the first run the same check read up to +24.6 ps (``rx_out_data[103]``
late output, top at SS) and 907 tile arcs beyond 5 ps at SS.

The causes of the first run's failure were found on that run's own
sign-off files, with the same netlists and parasitics, before this run:

- With the two levels' files read one by one (``read_spef -path`` for each
  tile), OpenSTA lost the coupling capacitance at the tile's port nodes. At
  tile 7's output buffer of ``rx_out_data[103]`` it read 3.91 fF of wire,
  where the tile alone holds 7.55 fF and the top's half of the net 0.34
  fF, and the router read 7.89 fF. The router's count was right; the flat
  side of the check was early. ``flow/handoff/flat_spef.py`` now joins the
  two files into one flat SPEF, with every boundary net whole, and every
  flat session reads it (flat timing, clock tree sharing, the model check
  and the models). Read from it, OpenSTA and the router gave that path's
  arrival as 790.97 and 791.03 ps at SS.
- The model check set its output loads after the constraints had asked
  for the mean clock arrival. OpenSTA keeps each net's reduced parasitics
  from that first update, so a tile output was timed unloaded: 430.9 ps at
  0 fF and still after a change to 1.57 fF, where a fresh session gave
  446.4 ps. The loads now come before the constraints.
- The router times inputs of a gate that carry one signal as switching
  together. ``rst_n`` reaches A2 and C1 of an OA222x2, to which the router
  added 6.5 ps that sign-off's timer (OpenSTA, run inside OpenROAD by the
  sign-off command) does not, so the models' ``rst_n`` setup arcs were 5.6
  ps high at SS. The models and views are now written with each input
  timed on its own (``tools/timer_settings.tcl``).
- The tile's views were written in the tile flow from the router's own
  extraction, which holds 11 to 15% more wire capacitance than sign-off's.
  The hand-off's views are now written from the tile's sign-off
  parasitics, one session for each corner with that corner's libraries
  alone. The tile flow's views stay as they were and are what the top's
  closure and sign-off read (section 6).

5 Memory BIST on the final netlist
----------------------------------

The eight runs of ``make bist-netlist`` on the netlists written from the
run's routed databases reported exactly what they did in the first run
(record Release run of 2.0, section 5): the fault-free run none, and each
injected stuck-at fault at its macro, data bit, first failing word and
expected value, for example ``macro 4 bits 33,94 first word 170 expected
0`` for the two faults of macro 4. Each run took 4.4 to 5.8 s.

6 What failed or was not run
----------------------------

- ``test-checks`` stopped at the model check's missing-net case: the join
  of the flat parasitics refused the top's SPEF without the net of tile 0's
  fire strobe, because a coupling capacitor of another net names that tile
  pin (``FAIL  flat_spef: tile pin *358991:fire_strobe ... on no net``).
  The cases after it (the flow gate, flat timing and IR maps) did not run
  in this run. ``3ae84ba`` joins such a file, the tile's half keeping the
  pin as its port node, and ``make test-flat-spef`` covers it. ``make test-checks`` at
  ``3ae84ba``, run in the same clone on this run's build after the run,
  passed all 17 cases in about 25 minutes, the missing-net cases of the
  model check and of flat timing and the new ``test-ilk-shift`` among
  them. That is a rerun of one step at a later commit, not a release run.
- So ``make signoff`` did not end with exit 0, and the release is not yet
  signed off by one clean run.
- ``make ilk-shift`` (review row F6) was committed after ``444b329`` and
  was not part of this run; it passed on this run's netlists afterwards.
- Global routing of the top ends with two gcell edges one track over the
  adjusted capacity (``closure2.rst``, section 5).
- The top's closure and sign-off read the tile flow's views, which differ
  from the tile timed with sign-off's parasitics by up to 19.2 ps at SS;
  flat timing without views passed.
