================================
Power of the burst at width 1
================================

Peak load is taken with every channel bursting at full width (W = H = 255,
N = 2), a reload running and the receive bus toggling every cycle. The
testbench's workload run now takes ``+workload_width=1`` for the case
W = H = 1, where every drive bit toggles in every cycle of a burst. N is
raised to 510 with it, so each burst still drives for 2HN = 1,020 cycles.
The reload, the receive traffic, the strobe times, the cut of element 0 in
the last firing and the window markers are the same as in the full-width
run. The run passes against the model on the RTL, and in both power runs
on the final netlists.

Width 1 draws more than full width, so it is the higher of the two loads.
The top with its tiles and SRAMs draws 260.9 mW against 239.1 mW (9.1%
more), and one tile 22.37 mW against 19.94 mW (12.2% more).

1 Runs
------

The checkout was at commit ``367dabf``, with the workload width added to
the testbench and the power workload of each level made a configuration
variable. The four runs took place between 18:04 and 18:49 UTC on
2026-12-25, on the same layouts, the final tile of 16:43 UTC and the final
top of 17:34 UTC. Every input that the runs recorded was unchanged after
the last one.

The top counts each tile at the power of the tile's own run on the same
GDS. A power run alone does not record the GDS, so each tile run also ran
``lvs``, and each tile run was made just before its top run. The commands
are listed below, in the order in which they ran. The last two are
``make power-width1``.

.. code-block:: text

   signoff run signoff/trs_tile.toml --only power,lvs -j 4 --out build/power-peak-tile
   signoff run signoff/trs_top.toml --only power -j 4 --out build/power-peak
   signoff run signoff/trs_tile.toml --only power,lvs -j 4 --out build/power-width1-tile \
     -D power_workload="test=workload +workload_width=1"
   signoff run signoff/trs_top.toml --only power -j 4 --out build/power-width1 \
     -D power_workload="test=workload +workload_width=1"

Each gave SIGNOFF PARTIAL with every check that it ran passed. The top's
reports show which tile figure they counted.

.. code-block:: text

   PASS  power        4 of 4 items passed, 234 s
           note: activity is counted from 25971 to 29256 ns of the run's 29256.3
           note: each trs_tile counts with the 19.94 mW of its own run
   figures: power_mw=239.08

   PASS  power        4 of 4 items passed, 239 s
           note: activity is counted from 25971 to 29256 ns of the run's 29256.3
           note: each trs_tile counts with the 22.37 mW of its own run
   figures: power_mw=260.87

2 Results
---------

The figures of the four reports are listed below, at TT in the ``func``
mode over the window from 25,971 to 29,256 ns (3,285 ns, about 4,930 clk
cycles). The top's macro share holds the eight tiles at their own run's
power and the eight SRAMs at their Liberty power plus 4 mW each.

=================================  ==========  ==========  ========
Figure (mW)                        Full width  Width 1     Change
=================================  ==========  ==========  ========
tile, total                        19.94       22.37       +12.2%
tile, internal                     14.47       15.39       +6.3%
tile, switching                    5.45        6.97        +27.8%
tile, clock                        4.92        4.92        0
tile, sequential                   12.59       13.15       +4.4%
tile, combinational                2.42        4.30        +77.6%
top, total                         239.08      260.87      +9.1%
top, own clock cells               5.54        5.54        0
top, own sequential cells          7.57        7.57        0
top, own combinational cells       1.13        3.45        +206%
top, macros (tiles and SRAMs)      224.84      244.31      +8.7%
top, energy in the window (nJ)     785.4       857.0       +9.1%
=================================  ==========  ==========  ========

The rise comes from the drive path, read from the reports' figures for
each instance. At width 1 the drive registers, the drive bank and the
polarity registers switch in every cycle, against once in 255 cycles at
full width, and the cycle counters count 255 times faster. In a tile this
adds 0.50 mW in the drive registers, 0.37 mW in the drive bank, 0.21 mW in
the polarity registers, 0.16 mW in the cycle counters and about 1.9 mW in
the buffers and logic around them. The two phase counters, which stand
still at H = 1, save 0.68 mW. At the top the same toggling reaches the
``drv_out`` port buffers (2.25 mW more), which triples the top's own
combinational power. Clock power and the top's registers do not change.
The full-width figure is 1 mW below the 240 mW recorded at the first power
run because this tile layout reads 19.94 mW against 20.2 mW.

3 IR drop at width 1
--------------------

After commit ``c1ff5cc`` had signed off, the static drop was run at width 1
on its closing layouts, the tile with ``--only power,ir,lvs`` and the top
with ``--only power,ir`` while the tile's whole runs were set aside, so
that the top counted each tile at 22.37 mW. The drop barely moves, because
its worst points are clock buffers, whose power does not change with the
width.

=========================  ==============  ==============  ==============
Drop at peak (0.7 V)       Full width      Width 1         Limit
=========================  ==============  ==============  ==============
top, VDD                   1.350%          1.355%          1.95%
top, VSS                   1.499%          1.504%          1.95%
tile, VDD                  0.225%          0.226%          0.45%
tile, VSS                  0.214%          0.214%          0.45%
=========================  ==============  ==============  ==============

.. code-block:: text

   drop/VDD  1.3549 % (at most 1.95), 9.48 mV at clkbuf_9_13__f_clk (217.836, 270.81)
   drop/VSS  1.5037 % (at most 1.95), 10.5 mV at clkbuf_0_clk (284.742, 287.28)

4 Not run
---------

Glitch power is not counted, because the activity comes from a simulation
without cell delays. The SRAM power rests on the 4 mW estimate and the
macro's Liberty, so both top figures are estimates. Each tile is counted
at the activity of tile 0, whose element 0 is cut in the last firing. Only
TT was run, and no width other than 1 and 255 was measured at gate level.
The IR maps of the positions were not drawn for width 1.
