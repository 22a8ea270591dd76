=========================================
Release 2.2: the top's tile clock tree
=========================================

Release 2.2 is release 2.1 with the top's clock plan changed so that the
tile registers are clocked with the top's own at both corners. The RTL,
the tile and its layout, and the top's constraints are those of 2.1. The
tile pins have a tree of their own, split from the register tree in the
band, and the alignment reads sign-off's extraction
(``runs/trs_top/tile_clock_tree.rst``). This record gives the release run
of ``d5572e6``, which judged both levels and every project check in one
``make signoff``.

1 Release run
-------------

The run was made from a clean clone of ``d5572e6`` under the work area,
with an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record``,
started at 15:27 UTC on 2026-12-28. Beside it ran only bench simulations
and one bench check of sign-off, on up to four cores. The build rebuilt both levels,
whose DEFs equal those judged before the run byte for byte (tile
``8da804d7``, top ``3d55d9a8`` by SHA-256). The tile's sign-off ran from
15:42 to 17:17 UTC and the top's from 17:17 to 19:53 UTC, with the checks
beside it.

.. code-block:: text

   SIGNOFF PASS trs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: PASS

``make signoff`` ended with exit 0 at 22:17 UTC, 6 h 50 min after it
started. The checks after the top's sign-off took 90 min and the top's
power and IR drop at width 1 another 54 min.

The figures of the two sign-offs are listed below, with those of the 2.1
release run where they changed.

=====================================  ==================  ==================  ==================
Figure                                 trs_tile            trs_top             trs_top in 2.1
=====================================  ==================  ==================  ==================
setup slack, func SS                   +11.4 ps            +4.0 ps             +10.3 ps
hold slack, func FF                    +6.6 ps             +9.1 ps             +8.3 ps
setup slack, shift SS                  +6.72 ns            +171.2 ps           +205.9 ps
die area (goal)                        17,915.9 um2        255,357.9 um2
                                       (17,950)            (255,400)
cell area                              11,108.0 um2        4,898.8 um2         4,881.5 um2
clock insertion, SS / FF               278.1 / 182.0 ps    624.1 / 405.4 ps    496.3 / 316.5 ps
clock slew at TT                       26.7 ps             30.1 ps             25.4 ps
port skew, worst corner                10.8 ps             15.7 ps             16.7 ps
power at TT, peak window               31.55 mW            331.8 mW            333.1 mW
static IR drop at peak (VDD, VSS)      0.21%, 0.23%        1.66%, 1.41%        1.40%, 1.29%
mutants caught, all / control          90% / 85%           90% / 90%
line and branch coverage               100% / 100%         99.3% / 98.5%
bench, twelve runs                     69 s                71 s                67 s
sign-off time                          95 min              156 min             148 min
=====================================  ==================  ==================  ==================

The top's worst setup path is ``rx_in_data[88]`` into tile 0, as on the
layout judged before the run. Its margin fell from +10.3 ps because the
two trees now share only the head and the drop, so the 5% variation on
the unshared part of the longer clock paths costs a port path into a tile
about 6 ps more (``runs/trs_top/tile_clock_tree.rst``, section 4).

2 Project checks
----------------

The checks are listed below with their verdict and wall time, as the
verdict files of the run hold them.

=================================  =======  ==========  ==========================================
Check                              Verdict  Time        Result
=================================  =======  ==========  ==========================================
beside the top's sign-off
``bist-netlist``                   PASS     64 s        8 runs, every fault located
``longest-firing``                 PASS     44 s        587,265 cycles, swap one edge after the
                                                        last pulse
``ilk-count-wrap``                 PASS     576 s       a clear quoting the count 65,536 sets
                                                        late clears the flag
``ilk-shift``                      PASS     14 s        0xA5C3 read back after ``rst_n``,
                                                        ``ILK_LATCHED`` 0
``mutant-proofs``                  PASS     17 s        the top's and the tile's proofs
``power-width1-tile``              PASS     3,960 s     35.96 mW
``check-scan-shift``               PASS     17 s        72 chains, longest 1,980
``check-reset-x``                  PASS     5 s
``check-slvt-share``               PASS     9 s         0% SLVT
``check-floorplan-targets``        PASS     3 s         tile 63.7% after routing
``check-flow-gate``                PASS     1 s         the top's setup open as pending
after it
``handoff``                        PASS     789 s       28 views and the manifest
``check-clock-tree-sharing``       PASS     63 s        tiles -3.2 to -0.5 ps SS, -2.8 to +0.0
                                                        ps FF; SRAMs 81.9 to 109.8 ps SS, 43.1
                                                        to 62.2 ps FF ahead
``check-ir-maps``                  PASS     11 s        worst 1.87% VDD, 1.85% VSS at 1.25 x peak
``correlate-trs_tile``,            PASS     16 s, 13 s  top setup gap +4.6 ps mean at the routing
``correlate-trs_top``                                   stage, hold +0.5 ps
``check-flat-timing``              PASS     1,923 s     func +4.8 ps setup SS, +7.0 ps hold FF;
                                                        shift +171.2 ps, +7.0 ps
``check-liberty-model``            PASS     3,340 s     models within 1.71 ps (``scan_out[47]``),
                                                        tile views within 0.58 ps
``test-checks``                    PASS     3,244 s     17 cases, each check failed on its bad
                                                        input
last
``power-width1-top``               PASS     3,237 s     371.12 mW, each tile counted at 35.96 mW
``check-ir-maps-width1``           PASS     13 s        worst 2.21% VDD, 2.14% VSS at 1.25 x peak
=================================  =======  ==========  ==========================================

3 Mutant survivors
------------------

The top's survivors are those of 2.1, with the same numbers and changes
(10, 26, 28, 91 and 94), each shown equivalent by a proof or by the
analysis of the 2.0 record (``runs/trs_top/release2_1.rst``, section 5).
The tile's survivors are 7, 15, 26, 90 and 109, whose proofs run in
``make mutant-proofs``, and 100.

.. code-block:: text

   survivor 100 (control): rtl/trs_cluster.sv:70: 'fire_half_period == 8'd0' stuck at 0,
   in the logic of g_cluster[13].u_cluster.next_empty_q

The 2.1 record took mutant 100 as caught by the case added after that run,
which fires one element from an entry of N = 2 and H = 0. That case was
shown to fail with the term stuck at 0 in every cluster. The mutant as
drawn changes cluster 13 alone, and the case's element (tile 3, channel 5)
lies in cluster 0, so the mutant survived this run too. Each cluster
decodes H = 0 into its own register, so the case now fires one element in
each of the 16 clusters of all 8 tiles (``f12596f``). On copies of the
RTL with the term stuck at 0 in cluster 13 of every tile, and of tile 0
only, the new case fails, and the design passes all twelve bench runs.

.. code-block:: text

   ERROR 66119.289 ns edge 25180: element 111 drv_out 01 after edge 25180, expected 00 in a
   firing of N = 2 and H = 0
   ERROR 66289.785 ns edge 25436: element 111 drv_out 10 after edge 25436, expected 00 before
   the burst of H = 4

The term beside it on the same line, N = 0, is decoded in each cluster
in the same way, and the bench's only firing of N = 0 (the restart as a
delay ends) used the same element, so that term stuck at 0 in cluster 13
would have survived as well. It was shown to pass the bench on copies of
the RTL, and the restart case now fires the same 128 elements
(``4e42985``), after which it fails on both copies.

.. code-block:: text

   ERROR 58989.965 ns edge 17241: element 111 drv_out 01 after edge 17241, expected 00 from a
   firing of N = 0 restarted as its delay ends

The two cases add 127 table writes each and about 23% to the
instructions of the ``reload_fire`` run (15.5 G to 19.3 G, counted with
callgrind), about 2% of the twelve runs' time. All twelve runs pass on the
design, and sign-off's bench check of the top (``signoff run
signoff/trs_top.toml --only lock,design,bench``) passed on ``4e42985``,
its twelve runs in 77 s beside the release run's last checks. The mutant
copies were made outside the repository, with the term
held at 0 by a parameter in cluster 13 of every tile and of tile 0 alone.

Sign-off's mutant run was not repeated on the new bench, so its score
still counts 100 as a survivor.

4 Over-limit report held through rst_n
--------------------------------------

A copy of the RTL in which the sequencer's over-limit input register has
no clear in its reset branch (``rtl/trs_sequencer.sv``, line 133) passed
all twelve bench runs of ``9ae7922``. With the register at 1 when
``rst_n`` is asserted, it keeps that value through the reset, and the
interlock output register takes it in the first cycle after the control
unit leaves reset, so ``ilk_out`` is high for one cycle. The bench turned
its ``ilk_out`` comparison off at the assertion and on again only at its
next case, so no comparison looked at that cycle.

The reset task now turns the comparison on again at the release wherever
it was on at the assertion, where the model leaves reset with ``ilk_out``
at 0 (``1be72a3``). Sign-off's bench check of the top (``signoff run
signoff/trs_top.toml --only lock,design,bench``) passed all twelve runs on
the design, 59 s in all, and failed on the copy in the ``reset_clk`` run,
in its read sweep, where ``rst_n`` meets an over-limit report left by the
firing before it.

.. code-block:: text

   fail run/test=reset_clk: BENCH FAIL, after: ERROR 18259.924 ns edge 20200: ilk_out 1,
   expected 0

The project's four-state reset check, which runs in ``make signoff`` and
not in CI, also fails on the copy, from an unknown and from a random
start, since the register then enters the first reset unknown or at 1.

.. code-block:: text

   rtl, unknown start       ilk_out       FAIL unknown after clk edge 34 from the assertion (22.678 ns)
   rtl, random start        ilk_out       FAIL not 0 after clk edge 34 from the assertion (22.678 ns)

The copy was made outside the repository. Sign-off's mutant run was not
repeated on the changed bench.

5 What was not run or stays open
--------------------------------

- Sign-off's mutant run was not repeated on the widened bench (sections 3
  and 4).
- The top's setup margin is +4.0 ps at SS, against +10.3 ps in 2.1.
- The flow's final report of the top, which reads the router's own
  extraction, gives -3.75 ps of setup on this layout and stands in
  ``signoff/pending`` for the flow check.
- The top's global route ends with 18 gcell edges one track over the
  adjusted capacity, as in 2.1, and the detailed router with no violation.
- The bench took 69 s (tile) and 71 s (top), over the 40 s aim.
- The hand-off manifest names the commit as ``d5572e66b1a3`` with a
  modified tree, because ``--record`` had rewritten ``runs/signoff.csv``
  in the clone before the hand-off was written.
