=====================
Tile sign-off runs
=====================

The first whole sign-off run of the routed tile stopped in four checks
(rtl, structure, crossings and equiv) before any comparison, with the same
line from the netlist reader in each:

.. code-block:: text

   final.v:224769: ERROR: Cannot add cell `\scan_enable_leaf_0_0' because a
   signal with the same name was already created at final.v:43265

The scan stitch gave each scan_en leaf buffer and its output net one name,
and did the same for each scan_in buffer. The database takes that, but a
netlist reader does not. The stitch now names the nets apart
(``scan_enable_K_N``, ``scan_in_link_K``), and no net of the final DEF
shares a name with a cell. The layout was rebuilt from global placement,
and its timing came out the same.

The second whole run passed 25 checks, among them slack, clocks,
electrical, routing, drc, lvs, ir and power. Two failed:

=========  =================================================================
Check      Report
=========  =================================================================
mutants    all 76.7% caught (23 of 30, at least 85), control 65% (13 of 20,
           at least 70); survivors in the channel's cut and accumulator
           logic, the half-period counter and the cluster leak and fire
           registers
record     runs/signoff.csv has no row for trs_tile
=========  =================================================================

Both are listed in signoff/pending. The layout's own figures from that run
are setup slack +12.3 ps (reload_data[90] to its entry register, SS),
hold slack +7.8 ps (reload_data[61] to its entry register, FF), IR drop
0.22% against 0.6%, 15.6 mW at the workload and 61.4% utilization.

Final run
=========

Two more findings came before the tile passed. The project's scan shift
check showed that the regrouping of scan links at the clock tree step cut
chains short where placement repair had buffered a link, so a flop fed two
scan inputs; the regrouping now follows links through buffers and inverter
pairs and removes the buffers left without loads, and all eight chains
shift their pattern after exactly 1,233 or 1,234 cycles. The bench's new
elements run then failed in gate simulation from random starts, because a
fire strobe seen before the reset was counted; the bench now ignores
strobes before reset. The RTL changed once on the way (the drive register
keeps the old burst at the restart edge), so the tile was synthesized and
laid out again.

The whole run on that layout, with ``--record``, gave the lines below.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS trs_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

==============================  ===============  ===============
Figure                          First run        Final run
==============================  ===============  ===============
setup slack, func SS            +12.3 ps         +7.4 ps
hold slack, FF                  +7.8 ps          +6.9 ps
clock latency, SS               227 ps           219 ps
clock skew                      19.4 ps          22.1 ps
clock slew at TT                30.3 ps          25.3 ps
static IR drop                  0.22%            0.32%
power at peak load (TT)         15.6 mW (whole   20.2 mW (peak
                                run)             window)
mutants caught, all / control   76.7% / 65%      86.7% / 80%
cell area                       6,914 um2        6,916 um2
==============================  ===============  ===============

The IR drop and power rose because the power window is now the workload's
peak-load span, not the whole run. Not judged by this run: antenna rules
(the kit has none) and the DRC deck beyond the 36 windows it sampled.

Closing run
===========

The tile was rebuilt on a 67.392 x 168.48 um die, 4.32 um shorter, to meet
the 63% utilization after routing and the outline goal of 11,400 um2. The
closing ``make signoff`` gave SIGNOFF PASS with 26 checks passed.

==============================  ===============  ===============
Figure                          Final run above  Closing run
==============================  ===============  ===============
die                             67.4 x 172.8 um  67.4 x 168.5 um
utilization after routing       61.4%            62.95%
setup slack, func SS            +7.4 ps          +13.5 ps
hold slack, FF                  +6.9 ps          +11.6 ps
clock latency, SS               219 ps           221 ps
port skew                       12.1 ps          10.6 ps
clock slew at TT                25.3 ps          31.6 ps
static IR drop                  0.32%            0.23%
power at peak load (TT)         20.2 mW          19.9 mW
cell area                       6,916 um2        6,911 um2
==============================  ===============  ===============

The drop is 0.23% of the 0.45% share. The worst setup paths are the
input registers of the spine entry and the accumulator's adder in the
channels, at +13.5 to +20 ps.
