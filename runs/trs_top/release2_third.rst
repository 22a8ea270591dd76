=========================
Third release run of 2.0
=========================

Release 2.0 was built and judged by one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``fe193a1`` under the work
area, with an empty build folder, from 07:34 UTC to 10:43 UTC on
2026-12-27. The clone held no file that the commit does not hold, and
nothing else ran on the machine. ``make signoff`` printed PASS and ended
with exit 0 after 3 hours and 9 minutes. This is the release run of 2.0.

``fe193a1`` differs from ``444b329``, whose run (record Second release run
of 2.0) stopped in one bad-input case, by the join of a top SPEF that lacks
a boundary net and its test, by ``make ilk-shift`` (review row F6) in the
group of checks beside the top's sign-off, and by documents and records.
The RTL (frozen at ``cd02593``), the constraints, the flow and sign-off's
inputs are those of ``5ccb69d``. The DEF of each level is identical, byte
for byte, to that of both earlier runs (tile ``b8960827``, top
``48fc3538`` by SHA-256), and ``runs/signoff.csv`` as recorded by this run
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

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  crossings    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  rtl          6 of 6 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        42 of 42 items passed, 255 s
   PASS  corners      11 of 11 items passed, 255 s
   PASS  grid         7 of 7 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 839 s
   PASS  clocks       16 of 16 items passed, 1212 s
   PASS  exceptions   3 of 3 items passed, 1213 s
   PASS  constrained  19 of 19 items passed, 1213 s
   PASS  sdc          21 of 21 items passed, 1214 s
   PASS  bench        16 of 16 items passed, 1248 s
   PASS  coverage     3 of 3 items passed, 1258 s
   PASS  power        4 of 4 items passed, 1418 s
   PASS  macros       11 of 11 items passed, 1823 s
   PASS  gatesim      24 of 24 items passed, 2051 s
   PASS  ir           2 of 2 items passed, 2099 s
   PASS  routing      6 of 6 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2977 s
   PASS  drc          3 of 3 items passed, 4401 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

Frozen, rebuilt, antenna, faults and record were not applicable, as in the
earlier runs. The tile's run took 44 minutes and the top's 73, the top's
starting after the tile's had been judged. The figures of the two runs are
listed below.

=====================================  ==================  ==================
Figure                                 trs_tile            trs_top
=====================================  ==================  ==================
setup slack, func SS                   +15.3 ps            +10.0 ps
hold slack, func FF                    +4.9 ps             +8.5 ps
setup slack, shift SS                  +6.70 ns            +240.6 ps
die area (goal)                        17,915.9 um2        255,357.9 um2
                                       (17,950)            (255,400)
utilization after routing              62.78%
power at TT, peak window               30.18 mW            320.4 mW
static IR drop at peak                 0.32%               1.42%
bench, twelve runs                     36.2 s              33.6 s
=====================================  ==================  ==================

2 Project checks
----------------

The checks are listed below with their verdict and wall time, in the three
groups of the run, as ``build/logs/signoff/*.verdict`` of the clone holds
them.

=================================  =======  ==========  ==========================================
Check                              Verdict  Time        Result
=================================  =======  ==========  ==========================================
beside the top's sign-off
``bist-netlist``                   PASS     25 s        8 runs, every fault located (section 5)
``longest-firing``                 PASS     16 s        587,265 cycles, swap one edge after the
                                                        last pulse
``ilk-count-wrap``                 PASS     249 s       a clear quoting the count 65,536 sets
                                                        late clears the flag
``ilk-shift``                      PASS     7 s         0xA5C3 read back after ``rst_n``,
                                                        ``ILK_LATCHED`` 0
``mutant-proofs``                  PASS     6 s         the top's and the tile's proofs
``power-width1-tile``              PASS     2,338 s     34.69 mW
``check-scan-shift``               PASS     11 s        72 chains, longest 1,942
``check-reset-x``                  PASS     2 s
``check-slvt-share``               PASS     5 s         0% SLVT
``check-floorplan-targets``        PASS     1 s
``check-flow-gate``                PASS     1 s
after it
``flat-parasitics``                PASS                 three flat SPEFs joined
``handoff``                        PASS     356 s       28 views and the manifest
``check-flat-timing``              PASS     910 s       func +9.8 ps setup SS, +7.9 ps hold FF;
                                                        shift +240.6 ps, +7.9 ps
``check-clock-tree-sharing``       PASS     26 s        tiles -1.3 to +9.1 ps SS, -5.4 to +0.9 ps
                                                        FF; SRAMs 84.0 to 104.5 ps SS, 46.2 to
                                                        62.2 ps FF ahead
``check-ir-maps``                  PASS     4 s         worst 1.93% VDD, 1.90% VSS at 1.25 x peak
``check-liberty-model``            PASS     1,635 s     models within 1.17 ps, tile views within
                                                        0.76 ps of flat timing (section 4)
``test-checks``                    PASS     1,655 s     17 cases, each check failed on its bad
                                                        input (section 6)
``correlate-trs_tile``,            PASS     7 s, 6 s    top setup gap -4.0 ps mean, hold +1.2 ps
``correlate-trs_top``
last
``power-width1-top``               PASS     1,376 s     360.25 mW, each tile counted at 34.69 mW
``check-ir-maps-width1``           PASS     4 s         worst 2.18% VDD, 2.15% VSS at 1.25 x peak
=================================  =======  ==========  ==========================================

The flat parasitics are built by ``make flat-parasitics`` in the run's own
recipe, between the top's sign-off and the checks after it, so it has no
verdict file; the checks that read them passed. The IR maps in
``doc/figures/ir/`` and ``doc/figures/ir/width1/`` are this run's. The
worst tile position is tile 0, the westernmost, on both rails and at both
workloads, as listed below in percent of 0.7 V at 1.25 times peak power
(top and tile drops added).

==========  ==========  ==========  =================================
Workload    VDD         VSS         Best position (VDD, VSS)
==========  ==========  ==========  =================================
full width  1.93%       1.90%       tile 4 1.20%, tile 3 1.28%
width 1     2.18%       2.15%       tile 4 1.34%, tile 3 1.42%
==========  ==========  ==========  =================================

3 Hand-off views
----------------

``make handoff`` wrote 17 views of the top and 11 of the tile into
``build/handoff`` with ``MANIFEST.txt`` in 356 s, every one from the routed
databases of the run (top ``212b3d5e``, tile ``2ee6a102`` by SHA-256, as in
both earlier runs) at commit ``fe193a1``. The manifest lists the files
below.

=========  ==============================================================================
Level      Views
=========  ==============================================================================
top        ``trs_top.gds`` (merged with the tiles), ``trs_top.lef``, ``trs_top.v``,
           ``trs_top_{SS,TT,FF}.spef``, ``trs_top_flat_{SS,TT,FF}.spef``,
           ``trs_top_{func,shift}.sdc``, ``trs_top_{func,shift}_{slow,typ,fast}.lib``
tile       ``trs_tile.odb``, ``trs_tile.def``, ``trs_tile.gds``, ``trs_tile.lef``,
           ``trs_tile.v``, ``trs_tile_{SS,TT,FF}.spef``, ``trs_tile_{slow,typ,fast}.lib``
=========  ==============================================================================

Against the second release run, every view has the same SHA-256 but the
GDS and the two levels' own SPEF files. Those differ only in their date
fields (the SPEF ``*DATE`` line, and the GDS library and structure
timestamps, with every other record the same). The join of each flat file
reported 8 tile instances, 35,707 top nets and 70,406 tile nets each, with
7,592 tile pins joined into 5,677 top nets.

4 Model check
-------------

``make check-liberty-model`` held the six timing models of the top to flat
timing of the routed top in OpenSTA, with sign-off's netlists and the flat
parasitics, and the tile's three views to the tile timed alone at the
worst slew and load that the flat top gives each tile pin, at a 5 ps
tolerance. Every driver with a load was fully annotated in every session.
The largest differences, model minus flat, are listed below in ps; they
equal those of the second release run.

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

5 Memory BIST on the final netlist
----------------------------------

The eight runs of ``make bist-netlist`` simulated the netlists written from
the run's routed databases, top with its tile netlists, with stuck-at
faults injected in the SRAM model. Each injected fault and the report that
BIST gave for it are listed below (macro, data bit, first failing word and
the expected value that the faulty bit did not give).

=============  ======================================  ===============================================
Run            Injected (macro, word, bit, fault)      BIST reported
=============  ======================================  ===============================================
fault_free     none                                    none
stuck_at_0     2, 141, 77, stuck at 0                  macro 2 bits 77 first word 141 expected 1
stuck_at_1     5, 58, 19, stuck at 1                   macro 5 bits 19 first word 58 expected 0
data_bit_0     7, 0, 0, stuck at 1                     macro 7 bits 0 first word 0 expected 0
data_bit_127   0, 255, 127, stuck at 0                 macro 0 bits 127 first word 255 expected 1
middle_bit     3, 77, 64, stuck at 1                   macro 3 bits 64 first word 77 expected 0
two_macros     1, 200, 96, stuck at 0;                 macro 1 bits 96 first word 200 expected 1;
               6, 3, 31, stuck at 1                    macro 6 bits 31 first word 3 expected 0
two_bits       4, 12, 94, stuck at 0;                  macro 4 bits 33,94 first word 170 expected 0
               4, 170, 33, stuck at 1
=============  ======================================  ===============================================

The two faults of macro 4 are reported at word 170, because the order of
March C- meets the stuck-at-1 cell there before the stuck-at-0 cell at word
12, and the fail map holds both bits. Each run took 2.4 to 4.4 s of
simulation. The reports equal those of both earlier runs.

6 Checks on their bad inputs
----------------------------

``make test-checks`` ran every project check on its bad input from
``tests/cases/`` against this run's own build, and each failed as it
should. Some of the lines that the failing checks printed are listed
below.

.. code-block:: text

   netlist, unknown start   drv_out       FAIL unknown after clk edge 5 from the assertion (3.335 ns)
   utilization_routed       FAIL  75.0 % of the core, target 63 +- 3 %
   FAIL  SS  tile_alignment  offsets -1.3 to +9.1 ps, window +-0.05 ps
   beyond +30.00 ps  rx_in_valid clk setup rise  model -140.29, flat -170.29
   unannotated, loaded: _21483_/Y
   FAIL  ilk_shift: count: ILK_COUNT f708 then f708, expected a5c3 (shifted word a5c3)
   FAIL  func   SS  setup   -323.5  110279 failing  -19694634.6
   FAIL  VDD  tile    40.00 mV   5.71 % at peak, limit 0.45 % held to 0.41 %, 1270 % of it used

The model check failed on a model arc moved 30 ps and on the top's SPEF
with the net of tile 0's fire strobe taken out (``_21483_/Y`` loaded and
not annotated), and flat timing failed on the same missing net. The join
of the flat parasitics took that SPEF, where the second release run had
stopped.

7 What was not run or stays open
--------------------------------

- The top's closure and sign-off read the tile flow's views, which differ
  from the tile timed with sign-off's parasitics by up to 19.2 ps at SS;
  flat timing without views passed (+9.8 ps setup at SS, +7.9 ps hold at
  FF) and is the reference.
- Global routing of the top ends with two gcell edges one track over the
  adjusted capacity (``closure2.rst``, section 5); the detailed router
  left no violation.
- The tile-alignment margin at SS is +9.1 of 10 ps.
- The SRAM has a typical-only timing view and an estimated power of 4 mW
  per read, so power and IR figures are estimates. Sign-off's DRC read
  525 of the top's 2,625 windows.
- CI was not run beside this run. It passed afterwards on a clean clone
  of ``71e4a1d``, which adds this record and documents to ``fe193a1``, in
  22 minutes with an empty home (17 steps).
