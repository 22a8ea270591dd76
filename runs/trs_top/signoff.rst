=========================================
First whole sign-off runs of the routed top
=========================================

The routed top went through two whole sign-off runs. The first failed on
the layout in five checks, each with its own cause, and the second ran on
the layout that followed from the fixes.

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
pair during the congestion runs. The SRAM region, fed from M7 down to its
M5 straps through M6, then read 2.10% on VSS against the top's 1.8%. The
tile's pitch was restored.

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

The remaining failures of the first run were outside the layout: a seed
of the elements test in gate simulation (passed in the second run with the
bench as it then stood), ``levels`` (the tile's own run still said FAIL),
and ``record`` (no row for the top in the figures file).

The table compares the two runs.

===========================  ==================  ==================
Item                         First run           Second run
===========================  ==================  ==================
setup slack, worst mode      +8.6 ps             see below
hold slack, worst mode       +9.6 ps             see below
static drop VDD / VSS        1.74% / 2.10%       1.56% / 1.71%
DRC, rules beyond stock      M9.W.5 (46)         see below
structure, equiv, rtl        fail                pass
gate simulation              fail (one test)     pass
===========================  ==================  ==================

Not checked: flat timing of tile and top together, which sign-off leaves
to the project's own script, and the DRC windows that the deck did not
draw (it runs on a sample of the die's windows).
