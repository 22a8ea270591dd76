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
