=====================================================
Trial closure of the top on sign-off-parasitic views
=====================================================

The top's closure and sign-off read the tile flow's timing views, which
are written from the router's own extraction, while the hand-off's tile
views are written from the tile's sign-off parasitics (record Second
release run of 2.0, section 4). This trial laid out the top once against
the hand-off's views, to see what a re-closure on consistent views would
meet. It changed nothing in the repository and is not part of a release.

1 Run
-----

The trial ran on 2026-12-27, after the release run, in a clean clone of
``6247741`` (the release commit ``fe193a1`` with documents added), on a
copy of the release run's synthesis, tile layout, tile sign-off and
hand-off folders. The steps are listed below.

1. ``build/flow/trs_tile/trs_tile_{slow,typ,fast}.lib`` replaced by
   ``build/handoff/trs_tile/trs_tile_{slow,typ,fast}.lib``.
2. ``build/flow/trs_tile/clock_insertion.tcl`` written again by
   ``flow/tile_insertion.tcl`` at SS and FF with ``LAYOUT_SPEF`` set to the
   tile's sign-off SPEF. The mean tile latency moved by -0.43 ps at SS and
   +0.58 ps at FF.
3. ``make -B synth-top`` and ``make top-finish``: the top's inputs had
   changed, so its layout was rebuilt from the floorplan (3 minutes).
4. ``signoff run signoff/trs_top.toml --only slack,electrical,clocks -j 8``,
   which read the replaced views.

2 Results
---------

The results are listed below against the release run.

=======================================  ====================  ====================
Figure                                   release run           trial
=======================================  ====================  ====================
flow's final worst setup slack           +7.72 ps              +3.64 ps
global route overflow                    2 tracks on 2 edges   11 tracks on 10
                                                               edges
router DRC                               0                     0
hold buffers in the top's netlist        2,636                 3,451
standard-cell area, no taps or fill      4,787 um2             4,942 um2
sign-off setup, func SS                  +10.0 ps              -2.4 ps (4 endpoints,
                                                               -8.1 ps in all)
sign-off hold, func FF                   +8.5 ps               +10.4 ps
sign-off setup, shift SS                 +240.6 ps             +198.3 ps
sign-off electrical and clocks           pass                  pass
=======================================  ====================  ====================

The four failing endpoints lie inside the top, from
``u_bridge.access_address_q[1]`` to ``u_mbist.read_data_q[6]`` and its
neighbours. Their capture clock arrives 43 ps ahead of the launch, and
hold repair put two ``HB2xp67`` delay cells (105 ps) at the end of the
path. The top's hold repair added 815 buffers, which fits the hand-off
views reading some tile paths up to 7.9 ps earlier at FF than the flow's,
and the overflow rose with them. The cause of the overflow was not traced
further.

3 What it decided
-----------------

Views written from sign-off's parasitics change the top's layout enough
that it needs its own closure. In this trial that meant a hold-driven
setup miss inside the top and more routing overflow, even though the tile
pins themselves passed. The change of views is therefore a closure task
with a new release run, and was not made in 2.0. Flat timing of the
released layout, which uses no view, stays the reference (+9.8 ps setup
at SS, +7.9 ps hold at FF). Flat timing was not run on the trial's
layout.
