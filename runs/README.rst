=========
Run table
=========

Each row is a run that decided something. Slack is the worst at SS for setup
and at FF for hold, in ps, from the sign-off timing where a sign-off run
exists and from the flow's final report otherwise (marked flow). Overflow is
the global router's count at the end of its iterations, DRC the detailed
router's count. Area is the standard-cell area in um2 without fill. The
records named in the last column give the reports, the diagnosis and the
fix.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - tile
     - synthesis, CHANNELS = 128
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 8,019
     - ``sizing.rst``
   * - tile
     - synthesis, CHANNELS = 80
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 5,774
     - ``sizing.rst``
   * - tile
     - first placement, scan stitched
     - placement
     - +23.3 (flow)
     - 0
     - -0.9 (ideal clocks)
     -
     -
     - 6,790
     -
   * - tile
     - stock tree, RVT buffers
     - clock tree
     - met (flow)
     - 0
     - +7.3 (flow)
     - 2
     -
     -
     - ``trs_tile/clock_tree.rst``
   * - tile
     - LVT tree from a BUFx24 root, links by leaf
     - GDS, sign-off
     - +12.3
     - 0
     - +7.8
     - 0
     - 0
     - 6,914
     - ``trs_tile/clock_tree.rst``, ``trs_tile/signoff.rst``
   * - tile
     - chains traced through repair buffers, restart fix in the RTL
     - GDS, sign-off
     - +7.4
     - 0
     - +6.9
     - 0
     - 0
     - 6,916
     - ``trs_tile/signoff.rst``
   * - top
     - first placement on the real tile and netlist
     - placement
     - -897 (flow)
     -
     -
     -
     -
     -
     - ``trs_top/placement.rst``
   * - top
     - scan controls bounded at 10 ns, tile lead counted once
     - placement
     - +7.8 (flow)
     - 0
     -
     -
     -
     -
     - ``trs_top/placement.rst``
   * - top
     - thirteen congestion runs (density, pin channels, regions, layer share)
     - global route
     - -1.1 to -186 (flow)
     -
     -
     - 247 down to 4
     -
     -
     - ``trs_top/global_route.rst``
   * - top
     - SRAM clock pins hung on the register tree
     - GDS, sign-off
     - +8.6
     -
     - +9.6
     -
     - 0
     -
     - ``trs_top/clock_tree.rst``, ``trs_top/signoff.rst``
   * - top
     - M6 at the tile pitch, split M9 straps, grid stopped short of the tiles
     - GDS, sign-off
     - +24.8
     - 0
     - +8.0
     - 7
     - 0
     - 4,975
     - ``trs_top/signoff.rst``
   * - tile
     - 67.392 x 168.48 um outline, 63% after routing
     - GDS, sign-off
     - +13.5
     - 0
     - +11.6
     - 0
     - 0
     - 6,911
     - ``trs_top/closure.rst``, ``trs_tile/signoff.rst``
   * - top
     - first rebuild on the shorter tile, band 29 um
     - GDS (flow)
     - +4.2 (flow)
     - 0
     -
     - 15
     - 0
     -
     - ``trs_top/closure.rst``
   * - top
     - SRAMs tapped early, port buffers held, tiles aligned on global routes
     - GDS (flow)
     - +24.3 (flow)
     - 0
     -
     - 17
     - 0
     -
     - ``trs_top/closure.rst``
   * - top
     - tiles aligned after detailed routing, at the pin slew
     - GDS (flow)
     - +24.9 (flow)
     - 0
     -
     - 38
     - 0
     -
     - ``trs_top/closure.rst``
   * - top
     - band 33.5 um, die 296 um high
     - GDS (flow)
     -
     -
     -
     - 11
     - 0
     -
     - ``trs_top/closure.rst``
   * - top
     - partial and soft blockages over the hot spots
     - placement, GDS (flow)
     -
     -
     -
     - failed, 15
     -
     -
     - ``trs_top/closure.rst``
   * - top
     - rows 2.5 um from the macros
     - GDS (flow)
     -
     -
     -
     - 13
     - 0
     -
     - ``trs_top/closure.rst``
   * - top
     - SRAM pin channels 20 um, repair after the alignment
     - GDS (flow)
     - +5.3 (flow)
     - 0
     - +8.4 (flow)
     - 5
     - 0
     -
     - ``trs_top/closure.rst``
   * - top
     - closing make signoff
     - GDS, sign-off
     - +5.1
     - 0
     - +8.5
     - 5
     - 0
     - 4,655
     - ``trs_top/signoff.rst``, ``trs_top/closure.rst``
   * - both
     - release sign-off, ``--release``
     - sign-off
     - +13.5, +5.1
     - 0
     - +11.6, +8.5
     - 5
     - 0
     - 6,911, 4,655
     - ``release.rst``
   * - top 1.1
     - ECO, 16-cell decode from the address registers
     - ECO route
     - -64.1 (flow)
     -
     - +8.5 (flow)
     -
     - 0
     -
     - ``trs_top/eco_latched_interlock.rst``
   * - top 1.1
     - ECO, write terms and STATUS select reused, 9 cells
     - ECO route
     - -14.9 (flow)
     -
     - +8.5 (flow)
     -
     - 0
     -
     - ``trs_top/eco_latched_interlock.rst``
   * - top 1.1
     - ECO, flag and interlock gate sized; first frozen check, 23 nets rerouted
     - ECO route, sign-off frozen
     - +5.3 (flow)
     - 0
     - +8.5 (flow)
     -
     - 0
     -
     - ``trs_top/eco_latched_interlock.rst``
   * - top 1.1
     - ECO, fill under the fewest M1 and M2 shapes, 19 nets; make signoff of 68a9078
     - ECO route, sign-off
     - +5.1
     - 0
     - +8.5
     -
     - 0
     - 4,657
     - ``trs_top/eco_latched_interlock.rst``, ``trs_top/eco_signoff.rst``
   * - tile 2.0
     - synthesis, CHANNELS = 128
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 9,186
     - ``sizing.rst``
   * - tile 2.0
     - first placement, outline 82.944 x 216 um
     - placement
     - -13.7 (flow)
     - -157.6 (flow)
     -
     -
     -
     - 10,758
     - ``trs_tile/pass1.rst``
   * - tile 2.0
     - first full pass, clean clone of 8d4e937
     - GDS, sign-off
     - +15.3
     - 0
     - +4.9
     - 0
     - 0
     - 10,938
     - ``trs_tile/pass1.rst``, ``trs_top/pass1.rst``
   * - top 2.0
     - first placement, old register port
     - placement
     - +37.1 (flow, ideal clocks)
     - 0
     -
     -
     -
     -
     - ``trs_top/pass1.rst``
   * - top 2.0
     - first layout on the old register port, working tree
     - GDS, sign-off
     - +19.9
     - 0
     - +9.3
     - 19
     - 0
     - 4,746
     - ``trs_top/pass1.rst``
   * - top 2.0
     - first full pass, clean clone of 8d4e937
     - GDS, sign-off
     - -14.4
     - -71.0
     - +8.4
     - 0
     - 0
     - 4,822
     - ``trs_top/pass1.rst``
   * - top 2.0
     - closure, working tree: receive port buffers held, ports timed from the routed mean
     - GDS, sign-off slack
     - +10.3
     - 0
     - +8.5
     - 2
     - 0
     - 
     - ``trs_top/closure2.rst``
   * - top 2.0
     - closure, working tree: SRAM clocks aligned on the routed top
     - GDS, sign-off slack
     - +10.0
     - 0
     - +8.5
     - 2
     - 0
     - 4,787
     - ``trs_top/closure2.rst``
   * - tile 2.0
     - closure, ``make signoff`` in a clean clone of 57802b5
     - GDS, sign-off
     - +15.3
     - 0
     - +4.9
     - 0
     - 0
     - 10,938
     - ``trs_top/closure2.rst``
   * - top 2.0
     - closure, ``make signoff`` in a clean clone of 57802b5, the top's run made again after the disk filled
     - GDS, sign-off
     - +10.0
     - 0
     - +8.5
     - 2
     - 0
     - 4,787
     - ``trs_top/closure2.rst``
   * - top 2.0
     - global-route fix: each macro's BIST slice fenced 12 um under its SRAM pair, dropped
     - global route (run stopped in detailed routing)
     - not read
     - not read
     - not read
     - 119
     - not routed
     - not read
     - ``trs_top/closure2.rst``
   * - tile 2.0
     - release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 5ccb69d
     - GDS, sign-off
     - +15.3
     - 0
     - +4.9
     - 0
     - 0
     - 10,938
     - ``trs_top/release2.rst``
   * - top 2.0
     - release run, the same; the hand-off model check failed
     - GDS, sign-off, hand-off
     - +10.0
     - 0
     - +8.5
     - 2
     - 0
     - 4,787
     - ``trs_top/release2.rst``
   * - tile 2.0
     - second release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 444b329
     - GDS, sign-off
     - +15.3
     - 0
     - +4.9
     - 0
     - 0
     - 10,938
     - ``trs_top/release2_second.rst``
   * - top 2.0
     - second release run, the same; every check but test-checks passed, the model check among them
     - GDS, sign-off, hand-off
     - +10.0
     - 0
     - +8.5
     - 2
     - 0
     - 4,787
     - ``trs_top/release2_second.rst``
   * - tile 2.0
     - third release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of fe193a1, exit 0
     - GDS, sign-off
     - +15.3
     - 0
     - +4.9
     - 0
     - 0
     - 10,938
     - ``trs_top/release2_third.rst``
   * - top 2.0
     - third release run, the same; every sign-off and project check passed (the release run of 2.0)
     - GDS, sign-off, hand-off
     - +10.0
     - 0
     - +8.5
     - 2
     - 0
     - 4,787
     - ``trs_top/release2_third.rst``
   * - top 2.0
     - trial: top laid out against the tile views of the hand-off (sign-off parasitics), not kept
     - GDS, sign-off slack
     - -2.4
     - -8.1
     - +10.4
     - 11
     - 0
     - 4,942
     - ``trs_top/tile_views_trial.rst``
   * - tile 2.1
     - repairs of 2.0, N and H captured at the strobe (kept)
     - GDS, sign-off slack, electrical, clocks
     - +11.4
     - 0
     - +6.6
     - 0
     - 0
     - 11,108
     - ``trs_top/release2_1.rst``
   * - top 2.1
     - repairs of 2.0, reset pins bounded by one clk period, on the kept tile
     - GDS, sign-off slack, electrical, clocks
     - +10.3
     - 0
     - +8.3
     - 18
     - 0
     - 4,882
     - ``trs_top/release2_1.rst``
   * - tile 2.1
     - N and H registered in every cycle, without the strobe as enable (dropped)
     - GDS, sign-off slack, electrical
     - +9.7
     - 0
     - +1.3
     - 0
     - 0
     - 11,229 (flow, with taps)
     - ``trs_top/release2_1.rst``
   * - top 2.1
     - the same on that tile (dropped: hold miss on ``ilk_in``)
     - GDS, sign-off slack, electrical
     - +14.6
     - 0
     - -2.6
     - 6
     - 0
     - about 5,020 (flow)
     - ``trs_top/release2_1.rst``
   * - tile 2.1
     - release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 54ba3de; SIGNOFF PASS
     - GDS, sign-off
     - +11.4
     - 0
     - +6.6
     - 0
     - 0
     - 11,108
     - ``trs_top/release2_1.rst``
   * - top 2.1
     - release run, the same; SIGNOFF PASS, make signoff stopped after it, clock-tree-sharing failed (tile alignment)
     - GDS, sign-off, hand-off
     - +10.3
     - 0
     - +8.3
     - 18
     - 0
     - 4,882
     - ``trs_top/release2_1.rst``
   * - top, main line
     - tile pins on a tree of their own, fixed 90 um detour (dropped: ``trig_in`` hold)
     - GDS, sign-off slack, electrical, clocks
     - +10.3
     - 0
     - -4.0
     - 18
     - 0
     - about 4,880 (flow)
     - ``trs_top/tile_clock_tree.rst``
   * - top, main line
     - one drop buffer, climb buffer, 140 um detour, ``trig_in`` and ``ilk_in`` balanced (kept, ``7bdeeb9``)
     - GDS, whole sign-off of the top on the 2.1 tile (levels and record failed)
     - +4.0
     - 0
     - +9.1
     - 18
     - 0
     - 4,899
     - ``trs_top/tile_clock_tree.rst``
   * - tile 2.2
     - release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of d5572e6; SIGNOFF PASS, layout of 2.1
     - GDS, sign-off
     - +11.4
     - 0
     - +6.6
     - 0
     - 0
     - 11,108
     - ``trs_top/release2_2.rst``
   * - top 2.2
     - release run, the same; SIGNOFF PASS, every project check passed, exit 0
     - GDS, sign-off, hand-off
     - +4.0
     - 0
     - +9.1
     - 18
     - 0
     - 4,899
     - ``trs_top/release2_2.rst``
