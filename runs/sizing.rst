==============================
Sizing the tile at synthesis
==============================

The tile was synthesized at the top of the sizing range first, with the
register policy that keeps the replicated cluster registers apart, at the
slow corner with RVT and LVT cells. The counts are listed below (from the
synthesis cell summary of each run).

========  ======  ======  =========  ============  =============
CHANNELS  Cells   Flops   Inverters  Area (um2)    Timing
========  ======  ======  =========  ============  =============
128       62,881  15,535  13,986     8,019         estimate met
80        38,726  9,871   8,315      5,774         estimate met
========  ======  ======  =========  ============  =============

Each channel holds 113 flops. The kit's flops have an inverted output only,
and register polarity is kept for equivalence, so about one inverter comes
with every flop. At 128 channels the tile is 75% above the planned 36,000
cells. At 80 it is 8% above, and 80 is the value in the range nearest the
plan, so ``CHANNELS`` was set to 80 in both levels. The tile keeps its
function at that size and is neither padded nor cut.

Two changes followed from the same runs. The channel counters that are
loaded before every use (delay count, on-time, half-period and period
counters) lost their reset, which shortened the cluster reset fan-out that
was the worst path at 80 channels. The elaboration-time size check left the
RTL, because sign-off accepts no system task there.

Not checked at this stage: placement and clock tree effects on the count
(scan, taps and buffers come later and are counted in the layout runs).

Release 2.0
===========

The derivative sets ``CHANNELS`` to 128, the full array, in which the
reload uses every word of a pattern SRAM. The tile's RTL at that size is
the released tile's with only the parameter changed, and the top's carries
the register-port change and the over-limit collection registers. Both
levels were synthesized with the same script and settings as release 1.0.
The counts are listed below (synthesis summaries of the runs at commit
``cd02593``).

=====  ========  ======  ======  =========  ====================  ==================
Level  CHANNELS  Cells   Flops   Inverters  Area (um2)            Timing estimate
=====  ========  ======  ======  =========  ====================  ==================
tile   128       62,616  15,535  13,541     9,186                 met, 3 ps to spare
top    128       18,522  6,997   3,264      101,756 (macros in)   met, 1 ps to spare
=====  ========  ======  ======  =========  ====================  ==================

The top's count holds the 16 macros (8 tiles, 8 SRAMs), and its area is
mostly theirs. The tile is 74% above the planned 36,000 cells and within
the 72,000-cell ceiling, with its function whole. It is neither padded nor
cut. The count at 128 channels in the first table (62,881) came from the
RTL before the channel counters lost their reset. The first table's area
at 80 channels (5,774 um2) and the release 1.0 run's synthesis summary
(5,786 um2) differ by the same small amount; only the summaries of these
runs are used from here on.

Not checked at this stage: placement and clock tree effects on the count,
which the layout runs give (``runs/trs_tile/pass1.rst``).
