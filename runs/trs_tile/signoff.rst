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
