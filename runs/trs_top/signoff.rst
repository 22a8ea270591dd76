=====================================
Whole sign-off runs of the routed top
=====================================

The routed top went through three whole sign-off runs. The first failed on
the layout in five checks, each with its own cause. The second ran on the
layout after the fixes and failed only in ``levels``, because the tile's
own run was being repeated then, and in ``record``. Without the tile's
power it also read the static drop too low. The third, on a layout with a
denser M8 grid, gave SIGNOFF PASS with the figures recorded.

A net named like a port. The top's own scan outputs were tied low in the
netlist and shared one net, which the floorplan's buffer removal left under
the name of the port ``scan_out[64]``. The stitch took the ports off that
net, which still tied a reserved bit of the schedule read register low. In
the written netlist the net read as the port again, so ``structure`` saw
two drivers on ``scan_out[64]`` and ``equiv`` and ``rtl`` saw the register
take the scan output. The net is now renamed after the stitch.

.. code-block:: text

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[64]
   fail registers: 1 of 6970 registers' next states differ from the synthesised netlist: u_sequencer.sched_rdata_q[30]

Static drop on VSS. The M6 grid had been thinned to every other tile strap
pair during the congestion runs. With the tiles at 20.15 mW each, the SRAM
region then read 2.10% on VSS against the top's 1.8%. The tile's pitch was
restored, and the M8 pairs, which carry the spread from the bumps and cost
no signal tracks, were doubled to four for each bump pitch. An estimate of
its own, with the tiles at their power, had shown M8 to move the drop most
(1.99% to 1.68%, against 1.85% for a denser M7 and 1.91% for a denser M9).

.. code-block:: text

   fail drop/VSS: 2.1036 % (at most 1.8), 14.7 mV at clkbuf_11_6__f_clk (346.302, 216.54)

M9 too wide. The bump straps on M9 were 5 um wide, and the deck allows
2 um. Each net now has two 1.8 um straps under every column, with the feed
points on both.

.. code-block:: text

   fail rule/M9.W.5: 46 of 'Max. width of M9 : 2000nm' at (312.60, 149.26) in trs_top ...

A core M5 strap that ended on the corner of a tile left a notch next to
the tile's obstruction, and the router's final check found one spacing
violation. The core grid now stops 1 um short of each tile.

The first run also failed one seed of the elements test in gate
simulation, which the bench's later change cured, and ``levels``, since
the tile's own run then said FAIL.

The table compares the three runs.

===========================  ==============  ==============  ==============
Item                         First run       Second run      Third run
===========================  ==============  ==============  ==============
setup slack, SS              +8.6 ps         +13.7 ps        +24.8 ps
hold slack, FF               +9.6 ps         +9.2 ps         +8.0 ps
static drop VDD / VSS        1.74 / 2.10%    1.56 / 1.71%    1.47 / 1.78%
tile power counted           yes             no              yes
DRC beyond stock blocks      M9.W.5 (46)     none            none
structure, equiv, rtl        fail            pass            pass
levels                       fail            fail            pass
verdict                      FAIL            FAIL            PASS
===========================  ==============  ==============  ==============

The third run read 461 ps of clock latency at SS, 27 ps of skew, 14 ps of
port skew and 240 mW of power, with no router violation.

The VSS drop passes by 0.02 points, at a clock buffer in the band under
SRAM pair 2, so the next change to the grid or the band has little room.
The deck runs on a sample of 372 of the die's 1,860 windows, and the
other windows were not checked. Flat timing of tile and top together is
left to the project's own script and was not run here.

Closing run
===========

The closing run is one ``make signoff`` from a clean checkout, which
rebuilt both levels from synthesis to GDS on the 67.392 x 168.48 um tile,
with the SRAMs clocked early and the tile clock pins aligned after
routing (``runs/trs_top/closure.rst``). It gave SIGNOFF PASS on the top
with 28 checks passed, ``levels`` included. The top's worst setup path is
``over_limit`` from tile 0 into its spine station (+5.1 ps), and the worst
hold is on ``csr_wdata`` into the register bridge (+8.5 ps at FF).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS trs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The table compares it with the third run above.

===========================  ==============  ==============
Item                         Third run       Closing run
===========================  ==============  ==============
die                          619 x 296 um    619 x 296 um
tile                         67.4 x 172.8    67.4 x 168.5
setup slack, SS              +24.8 ps        +5.1 ps
hold slack, FF               +8.0 ps         +8.5 ps
shift setup, SS              +213 ps         +201 ps
static drop VDD / VSS        1.47 / 1.78%    1.35 / 1.50%
clock latency, SS            461 ps          509 ps
port skew                    14 ps           21.2 ps
power at peak load (TT)      240 mW          239.1 mW
standard cells placed        about 30,000    28,575
===========================  ==============  ==============

The clock latency grew by the delay buffers at the tile pins, which now
bring the tile registers level with the top's. The VSS drop is worst at
the clock root buffer near the north edge (``clkbuf_0_clk``), VDD at
filler rows of the band; 1.50% leaves 23% of the top's 1.95% share. The
drop at each tile position, top and tile added, is listed below (IR map
check, ``doc/figures/ir/``).

=========  ==============  ==============  ==============  ==============
Position   VDD at peak     VDD at 1.25 x   VSS at peak     VSS at 1.25 x
=========  ==============  ==============  ==============  ==============
tile 0     1.17%           1.46%           1.20%           1.51%
tile 1     1.03%           1.29%           0.87%           1.09%
tile 2     1.16%           1.45%           1.23%           1.54%
tile 3     1.21%           1.51%           1.06%           1.32%
tile 4     1.08%           1.35%           1.21%           1.51%
tile 5     1.20%           1.50%           1.19%           1.49%
tile 6     0.80%           1.00%           1.10%           1.38%
tile 7     1.18%           1.48%           1.17%           1.46%
=========  ==============  ==============  ==============  ==============

The burst at width 1 draws 260.9 mW against 239.1 mW; its drop is given
in ``runs/trs_top/power_width1.rst``. The deck still runs on a sample of
the die's windows, and the other windows were not checked.
