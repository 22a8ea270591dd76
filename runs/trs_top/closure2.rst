=============================================
Release 2.0: closure of both levels
=============================================

The first full pass (``pass1.rst``) left the top with a setup miss on the
receive inputs, two SRAMs clocked too early, gate simulation not run again
after the bench's fix, and an order of sign-off runs that let the top read
an unjudged tile. Each class below gives the cause found in the reports,
the fix, and the figures before and after. The working-tree runs named
here are the ones that decided each fix; the closing figures are those of
the whole run in section 10.

1 Receive inputs into tile 0
============================

Sign-off read -14.4 ps at SS on ``rx_in_data[127]`` into tile 0's receive
pin, where the flow's final report read -0.9 ps on its worst path. The
path report gave the first cause.

.. code-block:: text

   0.2700    0.8824 ^ input external delay
   0.0015    0.8839 ^ rx_in_data[127] (in)
   0.0881    0.9720 ^ input104/Y (HB1xp67_ASAP7_75t_R)
   0.0010    0.9730 ^ u_tile[0].u_tile/rx_in_data[127] (trs_tile)
   0.0061    0.9586   library setup time
  -0.0144   slack (VIOLATED)

The hold repair before routing, on estimated wires, had turned the port
buffers of the receive inputs into ``HB1xp67`` hold cells, and on other
bits put a hold cell between the buffer and the tile pin. Such a cell
drives the tile pin (6 to 7 fF) with a 150 to 170 ps edge, and the tile's
setup arc at that pin grows by some 40 ps with the edge. The hold was never
needed there: the tile's own budget holds against a zero minimum delay at
its pin, so the top's buffer only adds margin. With the hold cells replaced
by ``BUFx4f`` on the same parasitics, hold at FF stayed at +2.5 ps or more
on every receive pin. The port buffers and their nets are now held out of
the repairs before and during global routing, like the output buffers, and
freed for the repair on the routed top.

The second cause was the flow's own timer. The port budgets count from
the register nearest the mean clock arrival. The constraints pick it when
they are read after the clock tree, on placement estimates, and every later
stage wrote the same pin out again; on the routed top it lay 10 ps ahead of
the mean, so input ports read 10 ps better and outputs 10 ps worse than in
sign-off, which picks its own register on its own extraction. Replayed on
the first pass's database with sign-off's parasitics, the same path read
-4.1 ps with the flow's register and -14.3 ps with the register picked
again. The routing stage and the final report now pick it again on the
extracted layout (``flow/common/port_budgets.tcl``), so the repair on the
routed top and the flow gate see the budgets that sign-off sees. The
tile's final report had the same fault, with a smaller effect.

``make correlate-trs_tile correlate-trs_top`` compares the flow's final
slack with sign-off's at the worst 100 setup endpoints (SS) and the worst
100 hold endpoints (FF) of each level. The table gives the flow's slack
minus sign-off's, in ps.

=========================  ======================  ======================
Run                        Setup: mean (range)     Hold: mean (range)
=========================  ======================  ======================
tile, first pass           -0.1 (-5.0 to +4.3)     +0.9 (-0.3 to +3.9)
top, first pass            +13.9 (+6.7 to +14.6)   +0.7 (-0.1 to +2.5)
top, first pass, picked    +4.2 (-2.2 to +6.7)     +0.7 (-0.1 to +2.5)
again
=========================  ======================  ======================

The last row is the first pass's database read with the register picked
again, which leaves the difference of the two extractions, up to 7 ps.
The repair on the routed top keeps 5 ps of setup in hand for it.

With both fixes the working tree's top read, in ``signoff run --only
parasitics,slack``, +10.3 ps setup at SS and +8.5 ps hold at FF with no
violation; the receive inputs into tile 0 read +16.3 ps setup at SS and
+13.4 ps hold at FF. Flat timing on that layout read +7.8 ps setup at SS
(``rx_in_data[128]`` into tile 0) and +5.8 ps hold at FF (``rx_in_data[33]``
into tile 0), and on the closing layout of section 10 +9.8 ps and +8.4 ps
on the same pins. Flat timing reads hold on these pins 5 ps lower than the
top's own sign-off does through the tile's Liberty view; the port buffers
are no longer hold cells, so the margin there is now that of the budget.

2 SRAM clock arrival
====================

The tree step hangs each SRAM clock on the register tree at a tap chosen
on placement estimates, with a buffer at the macro pin. SRAMs 6 and 7 have
their nearest register leaf 55 to 60 um away, and the estimates price such
a tap wire slower than extraction, so the two came out 162 ps ahead of the
registers at SS against the window of 50 to 150 ps, with 86 to 132 ps for
the others. Choosing the tap for both corners at once, in place of the fast
corner alone, did not move them: the error is in the estimate, not in the
aim.

The SRAM clocks are now set on the routed top by measurement, in the same
step that aligns the tile clock pins. Each SRAM clock buffer takes the
number of delay buffers ahead of it that brings the worse of its two
corners nearest the middle of the window, counted in halves of each
window, and the tile pins are aligned after it against the register mean
measured again. The table gives the clock-tree check's figures, ps ahead of
the mean arrival of the top's registers.

======  ====================  ====================
SRAM    first pass, SS / FF   clean run, SS / FF
======  ====================  ====================
0         94.3 /  54.7         99.0 / 59.8
1        141.2 /  84.9         99.5 / 60.3
2         86.4 /  47.9         84.0 / 46.2
3         88.2 /  49.6         85.9 / 48.0
4        121.3 /  69.9        103.9 / 61.8
5        121.6 /  70.2        104.5 / 62.2
6        163.1 /  88.7         98.2 / 54.6
7        162.6 /  88.1         97.8 / 54.2
======  ====================  ====================

The windows are 50 to 150 ps at SS and 25 to 90 ps at FF. The SRAM step
first ran after the tile pins were aligned, and the top's register mean
then moved 3 ps earlier, which left tiles 4 to 7 up to 12.8 ps late at SS
against the window of 10 ps; with the SRAMs first and the mean measured
again, the tile registers lie -1.3 to +9.1 ps from the top's mean at SS and
-5.4 to +0.9 ps at FF. The SS figure has little room: the flow reads the
eastern tiles about 4 ps earlier at SS than the check, which uses
sign-off's extraction.

3 Gate simulation
=================

Both levels failed gate simulation in the first pass, because the bench's
port monitor judged ``csr_rdata`` before the power-on reset had reached
the bridge. With the bench of ``e704ed5``, ``signoff run --only gatesim``
on the first pass's netlists passed at the top (24 of 24 items, 1,252 s).
In the whole run of section 10 gate simulation passed at both levels, 24
of 24 items each: the bench from three random starts and from all ones,
on the synthesized and the final netlist.

4 Order of the whole run
========================

``make signoff`` runs the tile's whole sign-off, then the top's, one after
the other. The first pass had run the two by hand side by side, so the
top's ``levels`` check found no judged tile run and its power counted each
tile by its Liberty view. In the whole run of section 10 the top's power
check noted that each ``trs_tile`` counts with the 30.18 mW of its own run,
the figure of the tile's judged run that had ended before.

5 Global route
==============

The first pass's record gave one track over on one gcell edge at the end
of the top's global route. That line was the progress line of the fourth
extra iteration of the first route; the fifth ended with none, and the
final congestion table listed none on any layer. The layouts of this
closure do end with an overflow. The clean run's global route leaves two
gcell edges one track over the adjusted capacity, each with free tracks
left, and the incremental routes after the repairs leave the same two.

.. code-block:: text

   violation type: Horizontal congestion
        comment: capacity:13 usage:14 congestion:1
        bbox = (344.2800, 243.3900) - (344.8500, 243.9600) on Layer -
   violation type: Horizontal congestion
        comment: capacity:7 usage:8 congestion:1
        bbox = (348.8400, 256.5000) - (349.4100, 257.0700) on Layer -
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Both edges lie at the pin channel of SRAMs 2 and 3, the middle pair west
of the die's centre. The first is in the band 11 um below the channel's
mouth, the second on SRAM 3's pin edge 2 um above its foot, where M6 is
the one west-east layer left over the macro. The nets on them were read
from the global-route database. Nearly all belong to the memory BIST and
the table read path: the compare cells of SRAMs 2 and 3 in the channel,
SRAM 2's mismatch registers and their compare logic placed 20 to 30 um east
of the channel, under SRAM 4, and the broadcast nets of the result
multiplexer, which run 80 um west-east along the band. The placer draws
each macro's BIST slice towards the middle of the band, where the fail
maps meet the multiplexer into ``read_data_q``, and their wires cross the
band's horizontal tracks under the middle pairs.

Three fixes were tried, each judged at global route.

========================================================  ====================
Fix                                                       Edges over at the
                                                          end of global route
========================================================  ====================
none (clean run)                                          2
no rows in the gaps between SRAM pairs                    10
M6 at full capacity over the SRAMs                        529
each macro's BIST slice (mismatch, fail map and first     119
fail registers, 532 a pair) fenced 12 um under its pair
========================================================  ====================

Taking the rows out of the gaps pushed their cells into the band, where
ten edges went over. Full capacity on M6 over the SRAMs read as a
capacity of one track on 529 edges along the macro edges. Fencing the BIST
slices under their pairs packed 532 registers and their logic into
641 um2 a pair, and 119 edges went over in and around the fences
(tightest area 113%). None was kept. The detailed router routes every net
of the top with no violation, and sign-off's routing check passes. The
overflow stays open, with its cause above. Spreading the slices wider
would move the band's other logic, and the top's worst setup path (the
bridge's address into ``u_mbist.read_data_q``, +10.0 ps) runs through the
same region.

6 Width-1 power and IR
======================

The width-1 runs followed the recipe of ``make power-width1``: the tile's
``power``, ``ir`` and ``lvs`` with the workload at width 1 (``+workload_width=1``),
then the top's ``power`` and ``ir`` beside it, which counted each tile at
that run's 34.69 mW. The first pass had started them last and they had not
ended. The table gives the power at TT and each level's own drop at peak.

=======================  ===========  ===========
Run                      Tile         Top
=======================  ===========  ===========
full width, power        30.18 mW     320.43 mW
full width, VDD drop     0.32%        1.42%
width 1, power           34.69 mW     360.25 mW
width 1, VDD drop        0.33%        1.42%
=======================  ===========  ===========

The IR maps add the top's and the tile's drop at every tile position and
scale the sum to 1.25 times the workload's power, against 3% per rail. The
figures are in percent of the supply; the maps at both widths are in
``doc/figures/ir/`` and ``doc/figures/ir/width1/``.

========  =====================  =====================
Position  full width, VDD / VSS  width 1, VDD / VSS
========  =====================  =====================
tile 0    1.93 / 1.90            2.18 / 2.15
tile 1    1.88 / 1.81            2.12 / 2.04
tile 2    1.78 / 1.58            2.01 / 1.77
tile 3    1.48 / 1.28            1.65 / 1.42
tile 4    1.20 / 1.59            1.34 / 1.78
tile 5    1.55 / 1.80            1.73 / 2.03
tile 6    1.78 / 1.89            2.01 / 2.14
tile 7    1.92 / 1.88            2.17 / 2.12
========  =====================  =====================

The worst position is tile 0, at the west end, in every case: 1.93% (VDD)
and 1.90% (VSS) at full width, 2.18% and 2.15% at width 1. The top's VDD
drop at peak rose from 1.39% to 1.42% against the first pass, with its
worst point now beside the new SRAM clock delay buffers at the north edge;
the worst total stays 1.93%.

7 Mutant survivors
==================

The five survivors of the first pass are worked through in
``mutants.rst``. Three are equivalent, shown from the RTL line by line:
the BIST write enable stuck at 1 loads SRAM 4's write-data register on
cycles when the macro does not store it, the accumulator's saturation
flag cannot be reached because the cut stops the count at 65,283, and the
table port's stage bit loads the same word either way. The two on bit 5
of the period counter still survive. The workload's one-period burst now
holds the counter for a cycle in each half, and with the bit inverted in
every channel of the RTL the workload run fails, but sign-off's mutant
build of the same change still passes; the cause is not found.

In the whole run of section 10 the top's mutants scored 90% of all and 90%
of the control draw (27 of 30, 18 of 20), with the same five survivors, and
the tile's 86.7% and 85% (26 of 30, 17 of 20, one more proved equivalent
in each draw). The tile's own draw left seven survivors that this closure
did not work on: bit 5 of the period counter again, ``state == WAIT``
stuck at 1 in a channel's start (twice), a channel clock inverted at a
clock gate's pin, ``!acc_full`` stuck at 1, a cluster's ``fire_strobe``
stuck at 1 as the load condition of ``last_period_q``, and ``acc_full``
stuck at 0.

8 Tests that were missing
=========================

``make ilk-count-wrap`` sets the interlock 65,536 times and reads
``ILK_COUNT`` back at 0, then checks that a clear quoting the old value
acts as the interface specification says; it failed as it should with a
wrong expected count. The ``reg_rst_n`` run now sweeps the reset in clk
steps across the grant of a table write waiting behind a reload: the write
is executed when the clk side sees the request fall at F or later and
dropped at F - 1 or earlier, and is held and acknowledged once in every
step. Review row F6 has no run. A gate-level run on the routed top can
show it, with a testbench that shifts a known count into the 16
``ILK_COUNT`` flops of the clk chains, leaves shift, applies ``rst_n`` and
reads ``STATUS`` through the register port; the scan-shift check's
testbench has no register-port master, so that run does not exist yet.
Both new runs are part of ``make signoff``, with the longest firing at
full size. In the runs of section 10 the wrap passed in 561 s
(``ILK_COUNT ffff, one interlock later 0000``; a clear quoting ``0000``
65,535 interlocks late had no effect, and one quoting ``ffff`` 65,536 late
cleared the flag, which is the wrap that the interface specification
states) and the longest firing in 27 s.

9 Review table
==============

The Release 2.0 rows of ``doc/design_review.rst`` now carry the status of
the whole run: D1, D2 and F1 to F5 are closed, since every run that covers
them passed in the top's bench there, D3 stays closed, and F6 stays open
with the reason that it has no run. Row E1 of release 1.1 is marked closed
in release 2.0 by row D1, with the runs that show it.

10 The whole run
================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of
``57802b5`` with an empty build folder. It synthesized both levels, laid
them out to GDS and ran the tile's whole sign-off, then the top's.

.. code-block:: text

   SIGNOFF PASS trs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top's run stopped in its ``ir`` check with a traceback, ``OSError:
[Errno 28] No space left on device``: the machine's disk had filled. The
build folders of release 1.x left from earlier work (56 GB) were then
deleted. ``make signoff`` went on to its later steps, and was
stopped. The top's whole run was then made again alone from the same
clone, with ``--record``, and the project's checks that follow it in
``make signoff`` were run from the same clone with the same make targets,
side by side instead of one after the other, so that they would end
before the landing. The width-1 power runs were made with the recipe's
own commands, the top's in a second clone of the same commit whose build
folder holds only the width-1 tile run and links to the first clone's
layouts. The lock check reads ``N/A`` in the clone, which has no folder of
locked limits beside it; ``signoff run --only lock`` in the working tree
passed at both levels on the same limits files.

.. code-block:: text

   SIGNOFF PASS trs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's checks on the same layouts and sign-off outputs gave the
verdicts below.

=============================  =======  =================================================
Check                          Verdict  Figures
=============================  =======  =================================================
scan shift                     pass     tile 8 chains of 1,941 or 1,942 flops; top 72
                                        chains, longest 1,942
four-state reset               pass     five control outputs known and 0, 3 runs
SLVT share                     pass     0% at both levels
floorplan targets              pass     both levels
clock-tree sharing             pass     tiles -1.3 to +9.1 ps SS, -5.4 to +0.9 ps FF;
                                        SRAMs 84.0 to 104.5 ps SS, 46.2 to 62.2 ps FF early
flow gate                      pass     both levels, floorplan to finish, no pending row
flat timing                    pass     func SS +9.8 / +30.9 ps, func FF +135.2 / +8.4 ps,
                                        shift SS +240.6 / +30.9 ps, shift FF +429.6 / +8.4 ps
IR maps, full width            pass     worst 1.93% VDD, 1.90% VSS (tile 0)
IR maps, width 1               pass     worst 2.18% VDD, 2.15% VSS (tile 0)
hand-off views                 pass     manifest of 25 views of 2 levels
Liberty model                  pass     func and shift at SS, TT and FF within 5.0 ps
memory BIST on netlists        pass     7 runs, every injected fault located
longest firing, full size      pass     587,265 cycles, 27 s
ILK_COUNT wrap                 pass     561 s
correlation                    record   section 1
checks on their bad inputs     pass     after the flat-timing case was fixed (below)
=============================  =======  =================================================

The first run of ``make test-checks`` failed on the flat-timing case with
a missing net: the case took ``net3174`` out of the top's parasitics by
name, and on this layout that name is another net, so the check failed
with another message than the case expects. The case now drops the net
that reaches tile 0's ``fire_strobe`` pin (``6d35311``), and every check
then failed on its bad input as it should. The correlation of section 1
on this layout gave the figures below (flow minus sign-off, ps).

=========================  ======================  ======================
Level                      Setup: mean (range)     Hold: mean (range)
=========================  ======================  ======================
tile                       +0.8 (-5.0 to +5.1)     +0.5 (-0.9 to +3.3)
top                        -4.0 (-14.9 to +1.3)    +1.2 (-1.0 to +3.3)
=========================  ======================  ======================

The margins of the first pass hold or improve: tile setup +15.3 ps and
hold +4.9 ps (the same layout), top hold +8.5 ps (+8.4), flat hold +8.4 ps
(+8.4), and the worst IR position 1.93% at full width (1.93%), with the
top's own VDD drop 1.42% (1.39%) under its 1.95% share.
