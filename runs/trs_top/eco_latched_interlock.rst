=====================================================
Release 1.1: the latched-interlock ECO on the 1.0 top
=====================================================

Release 1.1 is the latched interlock of the interface document, section
Interlock, added as an ECO to the routed top of release 1.0 (commit
c1ff5cc) with the tile of 1.0 as it is. The patch to the RTL is
``eco/rtl.patch``, and the ECO is ``flow/eco/latched_interlock.tcl``, run
on the top's ``6_1_fill`` database of 1.0 as the flow variant ``eco``. The
prototype runs below were made on the 1.0 top of the closing run's build,
which a clean build of 1.0 repeats exactly.

1 Cells and nets of the change
==============================

The patched RTL adds one register, ``ilk_latched_q``, and three terms: the
interlock (registered ``ilk_in`` OR the flag) in place of the registered
``ilk_in`` at the spine stations and at ``ilk_out_q``, the ``ILK_CLEAR``
decode beside ``BIST_START``, and bit 8 of the ``STATUS`` read. The script
finds each joining point by query from registers of 1.0 and adds the cells
listed below.

==============================  ======================  =======================================
Cell                            Type                    Function
==============================  ======================  =======================================
``ilk_latched_q$_DFFE_PP_``     SDFHx2                  the flag, scanned after ``ilk_in_q``
``ilk_latched_scan_inverter``   INVx1                   scan link, keeps the chain's polarity
``ilk_interlock_gate``          AND2x6                  interlock, in complement, to the three
                                                        cutoff and ``ilk_out`` loads
``ilk_clear_decode``            OR4x1                   the ``BIST_START`` write terms with
                                                        ``access_wdata[1]``
``ilk_clear_inverter``          INVx1                   ``ILK_CLEAR`` high
``ilk_latched_hold``            OAI21x1                 set by ``ilk_in_q``, else held unless
                                                        cleared
``ilk_latched_reset``           AND2x2                  the input register's reset branch
``status_latched_gate``         NOR2x1                  the flag while the read mux selects
                                                        ``STATUS``
``status_latched_or``           OR2x2                   into ``control_rdata_q[8]``
==============================  ======================  =======================================

Ten nets of 1.0 gain a pin: the clock leaf and the ``scan_en`` leaf of
``ilk_in_q``, its buffered output (``net6352``, whose cutoff and ``ilk_out``
loads move to the interlock), the reset branch (``net3600``), the three
``BIST_START`` write terms (``net4387``, ``net7749``, ``net3591``),
``access_wdata_q[1]``'s output, the ``STATUS`` select (``_12371_``) and the old
input of ``control_rdata_q[8]``. Nine nets are new. The flag took the place
of fill and decap cells, and ``eco_changes.txt`` beside the database lists
every cell, fill cell and net.

2 Runs
======

Five runs of the script decided its form. Timing is the flow's own
extraction read in the router's timer at SS (setup) and FF (hold), where
the 1.0 top reads +5.33 and +8.47 ps. Nets are those of the change, then
those of 1.0 that the detailed router moved as well (counted from the
DEF from run 3 on).

=====  =====================================  ======  ==========  ======  ========
Run    Form                                   Cells   Setup (ps)  Hold    Nets
=====  =====================================  ======  ==========  ======  ========
1      full 16-bit ``CMD`` decode from the    16      -64.1       +8.47   40
       address registers' outputs
2      as 1, fill refilled with decap, taps   16      -28.2       +8.47   40
       behind buffers
3      ``BIST_START`` write terms and the     9       -14.9       +8.47   19 + 4
       ``STATUS`` select reused
4      flag SDFHx2, interlock AND2x6          9       +5.33       +8.47   19 + 4
5      runs of fill under the fewest M1 and   9       +5.33       +8.47   19
       M2 shapes
=====  =====================================  ======  ==========  ======  ========

Run 1 took the ``CMD`` address from the raw outputs of the sixteen
``access_address_q`` registers. The new gates' pins and wires, 20 to 40 um
from the registers, slowed those registers' own paths into the table port
and BIST read registers::

    u_bridge.access_address_q[1]$_DFFE_PP_/QN   149.17  688.78 v
    ...
    u_table_port.access_rdata_q[11]$_DFFE_PP_/D        -56.08   slack (VIOLATED)

Run 2 took each source behind the buffer that already drove it and placed
the gates by their drivers and loads alone. The address paths recovered to
-26 ps. The register file already holds both terms the change needs: the
``BIST_START`` logic ORs ``access_wdata[0]``'s complement with three nets
whose support is exactly the register write and the 16 address bits, and
the bit-7 read mux ORs the registered ``ilk_in``'s complement with the
complement of the ``STATUS`` select. Run 3 takes those nets by query,
which leaves the address registers untouched and the change at nine cells.
Its one miss was the new path from the flag to the east station's cutoff
registers::

    ilk_latched_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   144.44  665.69 v
    ilk_interlock_gate/Y (AND2x2_ASAP7_75t_R)         91.47  757.15 v
    ...
    g_station[1].u_spine.cutoff_q[2]$_DFF_P_/D                -14.92   slack (VIOLATED)

In 1.0 that path started at ``ilk_in_q`` with +77.7 ps. Run 4 sized the flag
to SDFHx2 and the AND to AND2x6, which drives the east branch's long wire,
and met +17.6 ps on it.

The first sign-off ``frozen`` run on run 4 measured ``nets_rerouted`` 23
against the goal of 19: the detailed router moved four nets of 1.0
(``_00108_``, ``_01252_``, ``net6679``, ``net9511``) off M2 tracks above the
new cells' pins. Run 5 chooses, within 15 um of each cell's target, the run
of fill under the fewest routed M1 and M2 shapes, and reroutes the
nineteen nets of the change alone. The same check also showed that the
comparison leaves fill and decap cells out, so ``cells_added`` counts the
nine cells and ``cells_removed`` none.

3 Before and after
==================

The sign-off figures of the 1.0 top and of the ECO are listed below. The
ECO's come from the runs of section 2's last form on the build of the
closing run, and are repeated by the whole run named in the README.

===============================  =================  =================
Figure                           1.0 top            1.1 top (ECO)
===============================  =================  =================
setup slack, SS                  +5.13 ps           +5.13 ps
hold slack, FF                   +8.52 ps           +8.52 ps
shift setup, SS                  +201.3 ps          +201.3 ps
flat timing setup SS / hold FF   +6.3 / +8.5 ps     +9.8 / +8.5 ps
clock skew, port skew            47.9, 21.2 ps      47.9, 21.0 ps
static IR drop VDD / VSS         1.35% / 1.50%      1.35% / 1.50%
power at peak (TT)               239.08 mW          239.08 mW
placed cells, cell area          28,575, 4,655 um2  28,584, 4,657 um2
wire length, vias                617,394 um,        617,679 um,
                                 362,560            362,698
router violations, DRC           0, 0               0, 0
===============================  =================  =================

The worst setup path of the top is still tile 0's ``over_limit`` into its
spine station, which the ECO does not touch. The new paths read, at SS,
+17.6 ps from the flag to the east station's cutoff registers and +96 ps
into the flag; hold at FF is unchanged at +8.52 ps, set by a path of 1.0.
Flat timing's worst setup path is ``ilk_in`` into its input register in
both releases. It gains 3.5 ps in 1.1 because the flag joined that
register's clock leaf, whose wire was routed again and now reaches the
input register a little later. The drop and the power do not move, since nine cells add 0.01% of the
top's switching and the worst drop points are clock buffers of 1.0.
