============================================
Release 2.1: repairs of 2.0 and their layout
============================================

Release 2.1 is release 2.0 with three faults of the RTL mended and the
reset pins bounded as the specification states, laid out once at both
levels and signed off by one release run. This record gives the faults,
the tests that show them, the two layouts that were judged and the release
run.

1 Repairs
---------

The three faults and the constraint are listed below with the commit that
mends each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - Item
     - Seen in release 2.0
     - Repair
     - Commit
   * - 1
     - ``CTRL.LAST`` lowered below the running entry: the schedule ran on through entry 31,
       since the index was compared with ``LAST`` for equality
     - the entry change wraps at k >= ``LAST``
     - ``170e2cc``
   * - 2
     - ``CTRL.ARM`` cleared during a reload and set again before it ended: the schedule went on
       without a trigger (the stop was a level)
     - the clear is held in a register until the sequencer is idle, and it blocks the strobe
     - ``170e2cc``
   * - 3
     - a channel whose delay ended in the cycle that ends at L started its old firing with the
       new strobe's N and H, loaded at F + 3
     - N and H wait in registers of their own from F + 3 and reach the channels' registers at L
     - ``170e2cc``, ``a0fcaa0``
   * - 4
     - ``rst_n`` and ``reg_rst_n`` bounded by 1 ns (1.5 clk periods) in every top mode
     - ``set_max_delay 666.667`` in the functional, shift and flow constraints
     - ``3856d2e``

The bench holds a case for each fault at the end of its ``reload_fire``
run (the bench keeps its twelve runs). On the RTL of 2.0 the sign-off bench
failed in that run; run alone, each case failed with the lines below.

.. code-block:: text

   F3: ERROR edge 14806: element 389 drv_out 00 after edge 14806, expected 01 from the
       first cycle of a burst of N = 2 restarted as it starts
       ERROR edge 15082: element 389 drv_out 01 after edge 15082, expected 00 from a
       firing of N = 0 restarted as its delay ends
   F1: ERROR edge 16137: fire strobe missing, expected by edge 16136
       ERROR edge 16167: strobe 3 after LAST 1 came 330 edges after the one before,
       expected 300
   F2: ERROR edge 15908: fire strobe while the schedule is stopped
       ERROR edge 15968: STATUS.RUNNING high after ARM was cleared in a reload and set
       again

On the repaired RTL the sign-off bench passed all twelve runs. The cases
add about 2.7% to the bench's instruction count (146.6 G to 150.7 G,
counted with callgrind because the machine was loaded at the time).

2 Layouts
---------

Two layouts were judged with sign-off's slack, electrical and clock checks
before the release run. In the second, the next-firing registers of the
cluster loaded in every cycle, without the strobe as enable, which changes
no channel input (the proof ``next_period_every_cycle`` in
``tests/cases/tile_mutants`` shows it with the count free at the tile's
port). The figures are listed below in ps.

=====================================  ==================  ==================
Figure                                 capture at strobe   capture every cycle
=====================================  ==================  ==================
tile flow's final worst setup          +13.32              +9.09
tile sign-off setup SS / hold FF       +11.4 / +6.6        +9.7 / +1.3
top flow's final worst setup           +8.50               +2.33
top sign-off setup SS / hold FF        +10.3 / +8.3        +14.6 / -2.6
top global route overflow              18 tracks on 18     6 tracks on 6
                                       edges               edges
router DRC, both levels                0                   0
=====================================  ==================  ==================

The second layout missed hold at the top on one path.

.. code-block:: text

   slack  min  hold  -0.002641  ilk_in_q$_DFF_P_/D  ilk_in        (func, FF)
   slack  max  setup  0.018721  ilk_in_q$_DFF_P_/D  ilk_in        (func, SS)

Its register stood 56 um below and 31 um east of the pin, on a branch of
the tree that reached it 85 ps after the port budget's reference pin at
FF, so hold and setup on the port left a window of about 16 ps. The
capture at the strobe is the design as planned, and its layout met both,
so it was kept and the RTL went back to it. ``ilk_in`` is the top's worst
setup path in the kept layout too (+10.3 ps at SS), which is listed in the
README.

The kept layout was laid out a second time, from synthesis, after the
other one, and every component of both levels stood where it had stood
the first time.

3 Release run
-------------

Release 2.1 was built and judged from a clean clone of ``54ba3de`` under
the work area, with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record``, started at 22:14 UTC on 2026-12-27. It rebuilt
both levels, whose DEFs equal those judged before the run byte for byte
(tile ``8da804d7``, top ``67ce2e0a`` by SHA-256), ran the tile's sign-off
(22:25 to 00:04 UTC) and then the top's (00:04 to 02:32 UTC) with the
checks beside it. CI ran on another clone beside it from 23:38 to 00:20,
and the bench's runs took about twice their time in the 2.0 release run,
so the run was slower than that of 2.0.

To end within the session, ``make signoff`` was stopped at 02:35, after
the top's sign-off and the flat parasitics, while its checks after the
top had just started. Those checks were then run from the same clone with
the same make targets at ``-j 8`` instead of ``-j 2`` (02:35 to 03:40).
The last group, the top's power and IR maps at width 1, was run from a
second clone of ``54ba3de`` on a copy of the first clone's layouts,
synthesis and width-1 tile run (02:03 to 02:42), since it needs neither
level's sign-off folder. So one ``make signoff`` ending with exit 0 is not
shown for 2.1. The hand-off manifest names the commit as ``54ba3deb51d3``
with a modified tree, because ``--record`` had rewritten
``runs/signoff.csv`` in the clone.

.. code-block:: text

   SIGNOFF PASS trs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the two sign-offs are listed below.

=====================================  ==================  ==================
Figure                                 trs_tile            trs_top
=====================================  ==================  ==================
setup slack, func SS                   +11.4 ps            +10.3 ps
hold slack, func FF                    +6.6 ps             +8.3 ps
setup slack, shift SS                  +6.72 ns            +205.9 ps
die area (goal)                        17,915.9 um2        255,357.9 um2
                                       (17,950)            (255,400)
utilization after routing              63.7%
power at TT, peak window               31.55 mW            333.1 mW
static IR drop at peak (VDD, VSS)      0.21%, 0.23%        1.40%, 1.29%
mutants caught, all / control          90% / 85%           90% / 90%
line and branch coverage               100% / 100%         99.3% / 98.5%
bench, twelve runs                     72 s                67 s
sign-off time                          98 min              148 min
=====================================  ==================  ==================

4 Project checks
----------------

The checks are listed below with their verdict and wall time, as the
verdict files of the two clones hold them.

=================================  =======  ==========  ==========================================
Check                              Verdict  Time        Result
=================================  =======  ==========  ==========================================
beside the top's sign-off
``bist-netlist``                   PASS     56 s        8 runs, every fault located
``longest-firing``                 PASS     38 s        587,265 cycles, swap one edge after the
                                                        last pulse
``ilk-count-wrap``                 PASS     974 s       a clear quoting the count 65,536 sets
                                                        late clears the flag
``ilk-shift``                      PASS     15 s        0xA5C3 read back after ``rst_n``,
                                                        ``ILK_LATCHED`` 0
``mutant-proofs``                  PASS     13 s        the top's and the tile's proofs
``power-width1-tile``              PASS     3,951 s     35.96 mW
``check-scan-shift``               PASS     29 s        72 chains, longest 1,980
``check-reset-x``                  PASS     8 s
``check-slvt-share``               PASS     15 s        0% SLVT
``check-floorplan-targets``        PASS     4 s         tile 63.7% after routing
``check-flow-gate``                PASS     1 s
after it, by hand at ``-j 8``
``handoff``                        PASS     228 s       28 views and the manifest
``check-clock-tree-sharing``       FAIL     68 s        tiles -0.7 to +15.2 ps SS, +11.8 to
                                                        +33.1 ps FF against +-10 ps; SRAMs
                                                        90.0 to 105.1 ps SS, 52.3 to 65.5 ps FF
                                                        ahead (inside their windows)
``check-ir-maps``                  PASS     10 s        worst 1.87% VDD, 1.85% VSS at 1.25 x peak
``correlate-trs_tile``,            PASS     18 s, 16 s  top setup gap -8.9 ps mean, hold +3.8 ps
``correlate-trs_top``
``check-flat-timing``              PASS     1,625 s     func +5.8 ps setup SS, +8.8 ps hold FF;
                                                        shift +205.9 ps, +8.8 ps
``check-liberty-model``            PASS     3,268 s     models within 3.33 ps (``ilk_out``, func
                                                        SS), tile views within 0.59 ps
``test-checks``                    FAIL     1,975 s     stopped in its flat-timing case (below)
last, from a second clone
``power-width1-top``               PASS     2,351 s     372.10 mW, each tile counted at 35.96 mW
``check-ir-maps-width1``           PASS     14 s        worst 2.21% VDD, 2.14% VSS at 1.25 x peak
=================================  =======  ==========  ==========================================

The first run of ``check-flat-timing`` beside a CI run ended when the
machine ran out of memory and its shift FF session was killed (exit -9),
and ``test-checks`` was stopped in its flat-timing case when that run was
cleared away. Its first fourteen cases failed on their bad inputs as they
should, and the remaining three (the IR maps, flat timing on a half
period, and flat timing on a SPEF without the net of tile 0's fire strobe)
were run again alone afterwards and failed as they should. ``check-flat-timing`` was
run again alone. It passed with no failing endpoint in either mode.

The check of the clock tree shows the tiles clocked late against the
top's own registers. At FF the tile clock pins are reached 145 to 167 ps
after the clock port, the latest in the east, against about 134 ps for
the mean of the top's registers less the tile's insertion of 176 ps.
Sign-off's own clock checks passed on the same layout, and the flat
timing of ``func`` passed at +5.8 ps setup at SS and +8.8 ps hold at FF,
but the clock plan's window of 10 ps is missed. The miss stands in
``signoff/pending``.

5 Mutant survivors
------------------

The mutants of the release run drew other places of the RTL than those of
2.0, since the repairs changed it. The survivors of each level are listed
below with what followed. Each proof is in ``tests/cases/`` and runs in
``make mutant-proofs`` with a variant that must fail.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 46 26

   * - Level
     - Number
     - Draw
     - Change
     - Outcome
   * - tile
     - 7
     - all
     - ``trs_channel.sv:114``, ``periods_left[5]`` inverted on the hold between half ends
     - equivalent, proof ``mutant_7``
   * - tile
     - 15, 26
     - all
     - ``trs_channel.sv:78``, ``state == WAIT`` stuck at 1 in ``start`` (channels 32 and 45)
     - equivalent, proof ``start_outside_wait``, added after the run
   * - tile
     - 90, 109
     - control
     - ``trs_channel.sv:165`` and ``172``, ``acc_full`` stuck at 0 and its inverse at 1
     - equivalent, proof ``accumulator_limit``
   * - tile
     - 100
     - control
     - ``trs_cluster.sv:70``, the H = 0 term of ``next_empty_q`` stuck at 0 (cluster 13)
     - not caught by the bench case added after the run, which reached cluster 0 only
       (``runs/trs_top/release2_2.rst``, section 3)
   * - top
     - 26
     - all
     - ``trs_channel.sv:165``, ``acc_full`` stuck at 0
     - equivalent, proof ``accumulator_limit``
   * - top
     - 28, 91
     - all, control
     - ``trs_channel.sv:114`` and ``107``, ``periods_left`` bit 5 on the hold and at its register
     - equivalent, proofs ``mutant_28`` and ``mutant_91``
   * - top
     - 10
     - all
     - ``trs_table_port.sv:101``, ``sram_we`` stuck at 1 in the BIST branch of SRAM 4's write-data gate
     - equivalent, by analysis
   * - top
     - 94
     - control
     - ``trs_table_port.sv:75``, ``stage_q[3]`` stuck at 1 as the load condition of ``access_rdata_q``
     - equivalent, by analysis

Mutants 15 and 26 of the tile were caught in 2.0 by a reset in WAIT that
left the delay counter's zero flag set, after which the cluster's empty
flag fell one edge before ``fire_q`` and the channel started one cycle
early. With N and H reaching the channel at L, that window is gone: the
proof ``start_outside_wait`` shows that a set flag outside WAIT meets only
an idle channel with an empty firing, where a start without its state term
keeps IDLE, drives ``00`` and loads only counters that the next start loads
again. Its variant with the firing's values moved one edge early fails.

A case was added at the end of the ``reload_fire`` run for mutant 100. It
fires one element (W = 3) from an entry of N = 2 and H = 0 and then from
one of H = 4. On a copy of the RTL with the term stuck at 0 in every
cluster, the bench failed with the lines below, and it passed on the
design. The mutant as drawn changes cluster 13 alone, and the element lies
in cluster 0, so the case did not catch it. It survived the release run of
2.2, and the case was then widened to every cluster of every tile
(``runs/trs_top/release2_2.rst``, section 3).

.. code-block:: text

   ERROR 55324.289 ns edge 23021: element 389 drv_out 01 after edge 23021, expected 00 in a
   firing of N = 2 and H = 0
   ERROR 55494.785 ns edge 23277: element 389 drv_out 10 after edge 23277, expected 00 before
   the burst of H = 4

The top's mutants 10, 26, 28, 91 and 94 are those of the record Mutant
survivors of 2.0 (``runs/trs_top/mutants.rst``), with the same numbers and
changes, in RTL that the repairs did not touch. Mutants 10 and 94 rest on
the analysis of its section 3, whose files are unchanged since 2.0, and
have no proof.

6 What was not run or stays open
--------------------------------

- The tile clock alignment above, which needs a new closure of the top's
  tree and a new release run.
- One ``make signoff`` ending with exit 0 (section 3).
- CI ran on ``54ba3de`` only; the bench case for H = 0 added after it
  passed sign-off's bench on a copy of the tree.
- The top's global route ends with 18 gcell edges one track over the
  adjusted capacity (2.0: 2), the detailed router with no violation.
- The bench took 72 s (tile) and 67 s (top), over the 40 s aim.
