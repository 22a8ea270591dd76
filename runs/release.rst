===========
Release 1.0
===========

Release 1.0 is the design of commit ``c1ff5cc``. A clean clone of that
commit, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt both levels from synthesis to GDS,
signed off each level, built the hand-off views and ran the project's
checks. The release sign-off of each level then ran on the same build
with ``--release``, which allows nothing to stay open. The figures in the
README come from the closing run and are recorded in ``runs/signoff.csv``.

1 Closing run
=============

Every step of ``make signoff`` passed and the make call ended with 0. The
lines below are its verdicts.

.. code-block:: text

   SIGNOFF PASS trs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  manifest: 22 views of 2 levels at c1ff5ccee3c2+modified
   PASS  scan_shift trs_top: 72 chains, longest 1234 flops, each shows its pattern after exactly its length
   PASS  reset_x: drv_out, rx_out_valid, trig_out, ilk_out, csr_ack known and 0 from their reset edges in 3 runs
   PASS  clock_tree_sharing trs_top
   PASS  flat_timing trs_top
   PASS  ir_maps trs_top
   PASS  liberty_model trs_top: SS, TT, FF within 5.0 ps
   PASS  check-all
   PASS  bist_netlist: every injected fault located, 7 runs
   PASS  test-checks

The manifest names the commit as modified because ``--record`` had
rewritten ``runs/signoff.csv`` in the clone before the views were built.
``lock`` is not applicable in a clone that stands alone, and ``record``
in a run that records.

2 Release sign-off
==================

The release runs read the same layouts and the record that the closing
run wrote.

.. code-block:: text

   SIGNOFF PASS trs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels passed with nothing open, and ``record`` held each level's
main figures within 2% of the closing run. No ``[[fault]]`` is configured,
so ``faults`` had nothing to plant. The top's deck took 3,573 s, most of
the top's run.

3 What the release holds
========================

The table lists the closing figures against the targets that the release
was asked to meet.

=====================================  ================================  ==========================
Item                                   Target                            Closing run
=====================================  ================================  ==========================
tile outline and utilization           63%, at most 11,400 um2           62.95%, 11,354 um2
top outline                            at most 183,300 um2               183,224 um2
setup at SS, tile and top              met                               +13.5 ps, +5.1 ps
hold at FF, tile and top               met                               +11.6 ps, +8.5 ps
flat timing, both modes, SS and FF     met                               +6.3 ps setup, +8.5 ps hold
tile registers against the top's       within 10 ps at SS and FF         +1.4 to +8.1, -5.8 to +2.0
static drop at peak, top and tile      1.95% and 0.45%, a tenth kept     1.50% and 0.23%
drop at 1.25 x peak, worst position    3%                                1.54%
=====================================  ================================  ==========================

4 Open at release
=================

The README lists what stays open and the known weaknesses: five gcell
edges one track over at the end of global routing on the SRAM pin edges,
two mutants that no test can kill for the reasons given there, the timing
model for ``func`` only, and the figures that rest on the SRAM's typical
view and its estimated power.
