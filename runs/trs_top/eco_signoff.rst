===========================================
Whole sign-off run of release 1.1 (the ECO)
===========================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
68a9078 rebuilt release 1.0 (``SIGNOFF PASS`` on ``trs_tile``, 26 checks,
and on ``trs_top``, 28 checks), then built the ECO on the routed top and
ran ``signoff run signoff/trs_top_eco.toml``. The make call ended with 0.
The sign-off lines of the ECO's run are below. ``lock`` reads N/A in the
clone, which has no lock folder beside it, and passes in the project's own
checkout. ``record`` wrote the run's 20 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  frozen       7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  slack        42 of 42 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 651 s
   PASS  bench        16 of 16 items passed, 694 s
   PASS  lvs          7 of 7 items passed, 718 s
   PASS  rtl          6 of 6 items passed, 722 s
   PASS  coverage     3 of 3 items passed, 875 s
   PASS  routing      6 of 6 items passed, 1193 s
   PASS  gatesim      24 of 24 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1590 s
   PASS  mutants      2 of 2 items passed, 2401 s
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS trs_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ``frozen`` items and goals read as below.

.. code-block:: text

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
   placement 0 changes, clock_tree 0 changes (frozen.except allows 1: the flag)
   cells_added 9, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

The project's checks on the ECO ran in the same make call and passed:
``scan_shift`` (72 chains, chain 66 at 983 flops), ``flat_timing`` (func
+9.8 ps setup at SS, +8.5 ps hold at FF; shift +201.3 and +8.5 ps; the
4,096 drivers without parasitics all without load), ``clock_tree_sharing``
(tiles +1.4 to +8.1 ps at SS and -5.8 to +2.0 ps at FF, SRAMs 74.0 to
111.1 ps and 41.6 to 64.3 ps early), ``ir_maps`` (1.51% VDD and 1.54% VSS
at 1.25 x peak, worst positions as in 1.0), ``liberty_model`` on the 1.1
views (both modes within 5 ps) and ``reset_x`` on the patched RTL and the
ECO's routed netlist. The same make call also passed every check of 1.0,
the BIST runs on the 1.0 netlists and each check on its bad input. The
memory BIST was not run on the 1.1 netlist.
