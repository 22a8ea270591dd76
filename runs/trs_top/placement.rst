=======================================================
First placement of the top on the real tile and netlist
=======================================================

The top was placed for the first time on the synthesized netlist (18,694
cells, 6,970 registers) and on the views of the routed tile (67.392 by
172.8 um). The die shrank to 619 by 296 um to fit the smaller tile, with
the channels at 9.972 um and strips of about 5 um. Timing was read at the
slow corner with placement wires and ideal clocks.

The first placement missed by almost 900 ps. Two faults in the flow
constraints caused it, not the logic.

- ``scan_en`` and ``test_mode`` are left free in the flow constraints so
  that shift paths get hold repair, and were timed at 1.5 GHz into all
  eight tiles. Inside the tile, ``scan_en`` needs 530 ps before the clock.
  Timing-driven placement spent its effort there and strung rebuffer chains
  across the die.
- The flow constraints set the tile clock pins 240 ps early before the
  tree. The timer already takes that lead from the clock tree path of the
  tile's views, so the lead was counted twice. The clock network delay read
  -440 ps at a tile pin and the drive outputs missed hold by 94 ps.

.. code-block:: text

   u_tile[7].u_tile/scan_en (trs_tile)  -126.06  770.82  -896.88 (VIOLATED)
   drv_out[15] (output)                    8.00  -86.20   -94.20 (VIOLATED)
   -440.0 -440.0   clock network delay (ideal)

The scan controls now have a 10 ns bound (one shift cycle) in the flow
constraints, and the tile clock latency was removed. The flow's placement
step repairs slew and load only, so setup is now also repaired after
placement buffering. The last misses before that were port paths of the
sequencer, whose trigger register sat 330 um from ``trig_in``.

The table gives worst and total negative slack in functional mode at SS.

=========================================  ==========  ===========
Run                                        WNS (ps)    TNS (ps)
=========================================  ==========  ===========
first placement, flow constraints          -896.9      -250,891
first placement, functional constraints    -147.0      -7,696
scan controls bounded, no tile latency     -154.2      -409
setup repaired after placement             +7.8        0
=========================================  ==========  ===========

The placed top passed the floorplan check (22 of 22 items). Hold was not
judged at this stage, since the tree was not built.
