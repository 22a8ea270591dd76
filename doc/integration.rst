============================================
Transmit-receive sequencer integration notes
============================================

.. sectnum::
   :depth: 2

Block
=====

The transmit-receive sequencer is delivered as one hard block, ``trs_top``, in the ASAP7 kit. It
fires the 1,024 elements of the probe through ``drv_out`` (two bits an element), carries the
receive beamformer's 256-bit sample bus from its west edge to its east edge in exactly eight
``clk`` cycles, and is loaded through a 32-bit register port on its own clock. Its function is
given in the specification and its ports and registers in the interface specification.

This document describes release 2.2, the 128-channel block. Every figure below that comes from a
layout is that of the release run of the release commit named in the README, unless it names
another run. Releases 1.0 and 1.1 (80 channels, 640 elements, a die of 619 x 296 um) and 2.0 keep
the integration notes of their own commits. Against 1.1 the register port changes in two ways:
``ILK_CLEAR`` quotes ``ILK_COUNT``, and a register write met by a reset is never executed twice
(section Resets and section Interlock below). Against 2.0 the pins and the die are the same, and
the sequencer and the channels behave as the interface specification now states at a lowered
``CTRL.LAST``, an ``ARM`` clear during a reload and a strobe at the end of a channel's delay. Against
2.1 only the top's clock tree changes: the tile clock pins have a tree of their own, and the
insertion delay of the ``clk`` pin grows (section Insertion delay).

The die is 743.4 x 343.5 um (255,358 um2), north up. Its content is listed below.

==============  ===================  =====  ==================  =====================================
Content         Cell                 Count  Size                Placement
==============  ===================  =====  ==================  =====================================
tile            ``trs_tile``         8      82.944 x 216 um     one row 5 um above the south edge,
                                                                R0, 9.97 um apart, tile 0 at the west
pattern SRAM    ``fakeram_256x128``  8      16.72 x 84 um       north band, four mirrored pairs from
                                                                x = 246.8 to 496.6 um
==============  ===================  =====  ==================  =====================================

Signals are routed on M1 to M7, and M8 and M9 carry only the supply straps on which the bumps
land. The tiles use M1 to M6, and the top's M7 over the tiles is supply only. The abstract
obstructs M1 to M9 over the whole die, so no chip wiring may cross the block.

The floorplan of the die and the routed tile are shown below, drawn by ``make pictures`` from
the release run's layouts.

.. image:: figures/trs_top_floorplan.png
   :width: 640
   :alt: Floorplan of the top, with the tile row, the SRAM pairs and the pin channels

.. image:: figures/trs_tile.png
   :width: 160
   :alt: Routed tile, 82.944 x 216 um

Clocks
======

Clocks and modes
----------------

The block has two asynchronous clocks. Their targets are listed below.

===========  ==========================  ==============  ==========================
Clock        Functional mode             Shift mode      Setup / hold uncertainty
===========  ==========================  ==============  ==========================
``clk``      666.667 ps (1.5 GHz)        10 ns           20 / 8 ps
``reg_clk``  5 ns (200 MHz)              10 ns           150 / 8 ps
===========  ==========================  ==============  ==========================

Every crossing between the clocks passes two-flop synchronizers inside the block, and its data
paths are bounded to 600 ps, so the chip needs no phase relation between the clocks. ``clk``
must run at least four times as fast as ``reg_clk``, because the register port waits a fixed
number of ``reg_clk`` cycles for the ``clk`` side to finish an access. No scan chain mixes the
two clocks.

Insertion delay
---------------

The insertion delays below are the mean clock arrival at the top's own registers that sign-off
measured on the current layout, the mean of the early and late arrival of the rising edge in
functional mode with the 5% variation of the constraints. Like the constraints, it counts the
delay of their driver ahead of the pin (about 20 ps at SS). The tile registers arrive within
10 ps of the same mean at SS and FF, and the SRAM clock pins 82 to 110 ps ahead of it at SS and
43 to 62 ps at FF, on purpose (the specification, section Clocks).

=========================================  ===============  ===============  ===============
Sinks                                      SS               TT               FF
=========================================  ===============  ===============  ===============
``clk`` to the top's registers (6,904)     624.1 ps         484.6 ps         405.4 ps
``reg_clk`` to its registers (93)          118.3 ps         86.5 ps          68.7 ps
=========================================  ===============  ===============  ===============

The port budgets of section 3 count from the mean arrival at the top's registers, not from the
``clk`` pin. The chip's clock must therefore reach the block's ``clk`` pin earlier, by the
insertion delay, than it reaches the chip registers that exchange data with the block, so that
both sides are clocked at the same time. The chip's clock tree should treat the pin as a sink
with that insertion, which the timing models of section 9 carry in their clock tree path arcs.
Any skew between a chip register and the block's mean arrival comes out of that port's budget.
The insertion is 1.54 times longer at SS than at FF, where a chain of buffers is about 1.7
times longer, because about 15% of it is wire. A chip path of buffers that matches it at SS
reaches the block's registers 38 ps late at FF against the chip's registers, and every input
with a minimum delay of 0 (``rx_in_*``, ``trig_in``, ``ilk_in``) then owes that much hold on
the chip side. A chip path with the same share of wire matches both corners.
The same holds for ``reg_clk``, whose insertion is small against the 2.5 ns budgets of the
register port.

Alignment inside the block
--------------------------

The block clocks each tile's ``clk`` pin early by the tile's own insertion, through a tree of its
own that parts from the register tree in the band (the specification, section Clocks), so that
the tile registers arrive with the top's within the 10 ps window of the specification. On the
current layout the tile means lie between 3.2 and 0.5 ps before the top's mean at SS and
between 2.8 and 0.0 ps before it at FF (clock-tree-sharing check on sign-off's parasitics). The
SRAM clock pins are clocked early on purpose, for the macros' 50 ps hold time. Each has delay
buffers ahead of its clock buffer, set on the routed layout by measurement, and lies 81.9 to
109.8 ps ahead at SS and 43.1 to 62.2 ps ahead at FF, inside the windows of 50 to 150 ps and 25
to 90 ps. Neither needs anything from the chip, and no port budget counts from them.

Port timing
===========

Each budget is the share of the period outside the block, set as the maximum input or output
delay against the mean arrival of section 2.2 (insertion delay). The minimum delay is 0 at every port. The budgets
of both modes are listed below.

=======================================================  =====  =====  =======  =============  ============
Ports                                                    Side   Layer  Clock    Functional     Shift
=======================================================  =====  =====  =======  =============  ============
``rx_in_data``, ``rx_in_valid``                          west   M4     clk      input 270 ps   3.0 ns
``rx_out_data``, ``rx_out_valid``                        east   M4     clk      output 270 ps  3.0 ns
``drv_out``                                              south  M5     clk      output 300 ps  3.0 ns
``trig_in``, ``ilk_in``                                  north  M5     clk      input 360 ps   3.0 ns
``trig_out``, ``ilk_out``                                north  M5     clk      output 360 ps  3.0 ns
``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``  north  M5     reg_clk  input 2.5 ns   3.0 ns
``csr_ack``, ``csr_rdata``                               north  M5     reg_clk  output 2.5 ns  3.0 ns
``scan_in[70:0]``, ``scan_out[70:0]``                    north  M5     clk      130 ps         3.0 ns
``scan_in[71]``, ``scan_out[71]``                        north  M5     reg_clk  1.0 ns         3.0 ns
``scan_en``, ``test_mode``                               north  M5     clk      held at 0      held at 1
``rst_n``, ``reg_rst_n``                                 north  M5              asynchronous   asynchronous
=======================================================  =====  =====  =======  =============  ============

The rest of the period, less the block's setup uncertainty, is used inside the block (the
specification, section Port and partition budgets). The outside share must therefore hold the
chip's own path, the setup time of its capturing register and any skew between that register
and the block's mean arrival.

Sign-off drives every input with ``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF, in both
modes. A weaker driver or a heavier load must be buffered on the chip side close to the pin.
Every signal port has a buffer of its own inside the block. ``trig_in`` and ``ilk_in`` are timed
as synchronous to ``clk`` and the register port as synchronous to ``reg_clk``, so each must be
driven from its clock. The register port is a four-phase request and acknowledge port. An
access that does not wait for an SRAM takes 8 to 10 ``reg_clk`` cycles when the master lowers
``csr_req`` in the cycle after ``csr_ack`` (the interface specification, section Register port).

The resets assert asynchronously and are released through synchronizers inside the block, so
they need no timing relation to either clock. The path from ``rst_n`` and ``reg_rst_n`` through
the synchronizer to the first register that each reset clears is bounded by one ``clk`` period
(666.667 ps) in both modes, and has no hold check. ``scan_en`` and ``test_mode`` are constants in
each timed mode, so their switching is not timed.

Pins, bumps and supply
======================

Pin placement
-------------

The signal pins lie on the die edges as listed below. Each is 0.024 um wide and 0.24 um deep, on
a routing track of its layer. Positions are pin centres from the die's south-west corner on the
released layout. The pins follow the tile pins that they serve, so the abstract of the hand-off is
the reference.

=====  =====  ===========================================  ==================================
Side   Layer  Ports                                        Position
=====  =====  ===========================================  ==================================
west   M4     ``rx_in_data``, ``rx_in_valid`` (257)        y = 14.7 to 211.3 um, each at the
                                                           height of its tile 0 pin
east   M4     ``rx_out_data``, ``rx_out_valid`` (257)      bit i at the height of
                                                           ``rx_in_data[i]``
south  M5     ``drv_out`` (2,048)                          x = 5.6 to 737.8 um, each under its
                                                           tile pin, element 0 at the west
north  M5     register port, ``reg_clk``, ``reg_rst_n``,   x = 200.1 to 242.3 um, west of the
              trigger and interlock (89)                   SRAM row
north  M5     ``clk``, ``rst_n``                           x = 371.4 and 372.0 um, over the
                                                           middle of the SRAM row
north  M5     ``scan_in[63:0]``, ``scan_out[63:0]``        x = 27.3 to 716.1 um, above their
                                                           tiles
north  M5     ``scan_en``, ``test_mode``,                  x = 500.6 to 508.8 um, east of the
              ``scan_in[71:64]``, ``scan_out[71:64]``      SRAM row
=====  =====  ===========================================  ==================================

Bumps and grid
--------------

The block expects supply bumps at 50 um pitch over its whole area, VDD and VSS in a checkerboard,
in 15 columns and 7 rows (105 bumps, 53 VDD and 52 VSS). The first bump, a VDD bump, is centred
at (21.7, 15.5) um and the last at (721.7, 315.5) um. A bump carries VDD where the sum of its column
and row index, counted from 0, is even.

Because every bump row and column alternates nets, each column has its own VDD and VSS straps
side by side on M9 and each row its own pair on M8. A pad must connect only to the straps of its
own net. Sign-off feeds each bump at three points along 12 um of each of its two M9 straps. The
straps are listed below, and the abstract offers the M8 and M9 straps as the supply pins.

=====  ==========  ===============================  ========  =======  ======================================
Layer  Direction   Straps                           Width     Pitch    Position
=====  ==========  ===============================  ========  =======  ======================================
M9     vertical    two VDD and two VSS, 1.2 um      1.8 um    25 um    VDD at -4.5 and -1.5 um, VSS at +1.5
                   apart, 58 of each net                               and +4.5 um from each bump column,
                                                                       and a like group between columns
M8     horizontal  a VDD and VSS pair, 1.2 um       1.6 um    12.5 um  VDD 1.4 um south and VSS 1.4 um
                   apart, 27 of each net                               north of each bump row, three more
                                                                       pairs between rows
M7     vertical    VDD and VSS pairs                0.544 um  5.4 um   whole die, at 2.7 um over the tiles
=====  ==========  ===============================  ========  =======  ======================================

Supply and power
----------------

The block has one supply domain (VDD and VSS) without switches or level shifters. It is
characterized at the kit's three corners, listed below.

======  ==============  =======================  ==============================
Corner  Conditions      Liberty operating point  Use in sign-off
======  ==============  =======================  ==============================
SS      0.63 V, 100 C   ``PVT_0P63V_100C``       setup and hold
TT      0.70 V, 25 C    ``PVT_0P7V_25C``         power and static IR drop
FF      0.77 V, 0 C     ``PVT_0P77V_0C``         setup and hold
======  ==============  =======================  ==============================

Peak load is every channel bursting at full width with a reload running, the receive bus
toggling each cycle and every SRAM read in every cycle. Sign-off measured 331.8 mW at TT for the
block with its eight tiles over the peak-load window of the testbench, each tile counted at the
31.55 mW of the tile's own run. A burst at width 1, where every drive bit toggles in every cycle,
draws more: 371.1 mW for the block and 35.96 mW for a tile (``make power-width1``). The figures
are estimates, because each SRAM is counted as 4 mW. At 0.7 V the block draws about 0.51 A at
width 1.

The static IR drop on each rail must stay within 3% of the supply at 1.25 times peak power,
which is 2.4% at peak. The drops of the two levels add, so the budget is split as listed
below, in percent of the 0.7 V supply, with the figures of the release run at full width. They
are estimates for the same reason.

=====  ===================================  =============  ========================
Level  Drop                                 Budget         Release run
=====  ===================================  =============  ========================
top    bumps to tile pins and top cells     1.95% at peak  1.66% (VDD), 1.41% (VSS)
tile   inside a tile                        0.45% at peak  0.21% (VDD), 0.23% (VSS)
total  top and tile, worst tile position    3% at 1.25 x   1.87% (VDD), 1.85% (VSS)
                                            peak
=====  ===================================  =============  ========================

The drop at each tile position, top and tile added, is listed below in percent of the supply at
1.25 times peak power, at full width and at width 1. The IR maps of each position and rail are
in ``doc/figures/ir/`` and ``doc/figures/ir/width1/``, with their scale and the worst point
marked.

========  ==========  ==========  ==========  ==========
Position  Full VDD    Full VSS    Width 1     Width 1
                                  VDD         VSS
========  ==========  ==========  ==========  ==========
tile 0    1.87%       1.85%       2.21%       2.14%
tile 1    1.82%       1.75%       2.15%       2.03%
tile 2    1.72%       1.52%       2.03%       1.75%
tile 3    1.40%       1.20%       1.66%       1.38%
tile 4    1.12%       1.53%       1.34%       1.76%
tile 5    1.47%       1.75%       1.75%       2.02%
tile 6    1.72%       1.84%       2.03%       2.13%
tile 7    1.87%       1.83%       2.20%       2.11%
========  ==========  ==========  ==========  ==========

Resets
======

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for
``reg_clk``. A reset asserts asynchronously, is released through a two-flop reset synchronizer
in its domain and then travels as a pipelined synchronous reset, so both clocks must run while
it is held. Each reset must be held for at least 4 ``reg_clk`` cycles (20 ns at 200 MHz). What
each does alone is listed below.

===================  =======================================================================
Reset                Effect
===================  =======================================================================
``rst_n`` alone      The ``clk`` domain is reset. Firings, reloads and BIST runs stop, and
                     ``CTRL``, status and results return to 0. Every ``drv_out`` pair is idle
                     from the fifth ``clk`` edge. Tables, schedule and element entries are kept.
``reg_rst_n`` alone  The ``reg_clk`` side is reset and the ``clk`` domain runs on. An access
                     not yet granted is dropped, and a granted one completes unacknowledged.
both together        The whole block is reset as by ``rst_n``.
===================  =======================================================================

No write of the register port takes effect twice. A master keeps ``csr_req`` high through a
reset until it sees ``csr_ack``. A write that the port took before the reset reached it is then
acknowledged once after the reset without being passed on again, so it has been executed once
or not at all, and the master reads back what it needs to know (the word written, ``CTRL``, the
BIST status, or ``ILK_LATCHED`` and ``ILK_COUNT``). A read met by a reset is executed again after
it, and its acknowledge carries its own data. The port takes no request from the second
``reg_clk`` edge after either reset asserts, and after the later release it takes a new request
at the sixth or seventh rising ``reg_clk`` edge, so a request raised in the first cycle after a
reset is taken then. ``rx_out_valid`` is 0
from the fourth ``clk`` edge of a ``rst_n`` reset, and the receive bus carries only the words
that tile 0 samples from the fourth ``clk`` edge after the release of its reset synchronizer. After
``rst_n``, ``trig_in`` starts nothing until ``CTRL.ARM`` is set again. No ``drv_out`` pair ever shows
``11``, even before a reset has reached the drive bank or with ``clk`` stopped. The edges are
defined in the specification, section Resets, and the outcome of a register access met by a
reset in each phase of its transfer in the interface specification, section Resets.

Test
====

The block has 72 scan chains, each on one clock and on ports of its own, as listed below. The
lengths are those of the released layouts.

=======================================  ===========================================  =======  ===============
Ports                                    Chain                                        Clock    Flops
=======================================  ===========================================  =======  ===============
``scan_in[8t+k]``, ``scan_out[8t+k]``    chain k of tile t (t and k from 0 to 7),     clk      1,979 (chain 0)
                                         passed straight to the ports                          or 1,980
``scan_in[70:64]``, ``scan_out[70:64]``  the top's own                                clk      985 or 986
``scan_in[71]``, ``scan_out[71]``        the top's own                                reg_clk  87
=======================================  ===========================================  =======  ===============

A load of the longest chain takes 1,980 shift cycles (19.80 us at 10 ns). Every flop is scanned
but the ten flops of the top's five synchronizers (the specification, section Scan).

The two timed modes are set by the test inputs below, each with its own constraints file.

=====  ===========  =============  ==============================  ===========================
Mode   ``scan_en``  ``test_mode``  Clocks                          Constraints
=====  ===========  =============  ==============================  ===========================
func   0            0              666.667 ps and 5 ns             ``trs_top_func.sdc``
shift  1            1              both 10 ns                      ``trs_top_shift.sdc``
=====  ===========  =============  ==============================  ===========================

``scan_en`` selects the scan path of every flop and is the test enable of every clock gate. While
``test_mode`` is 1, ``drv_out`` and ``trig_out`` are held low, so a shift cannot fire an element,
and ``ilk_out`` is held high. The reset synchronizers are then bypassed, so ``rst_n`` and
``reg_rst_n`` act directly on the flops and must be held high while the chains shift. Capture
(``scan_en`` at 0 with ``test_mode`` at 1) is not a timed mode of its own.

Interlock
=========

An interlock is latched and counted. After ``ilk_in`` has been high, every drive stays off and
``ilk_out`` high until the master clears the latch, and ``ILK_COUNT`` (``STATUS[31:16]``) counts
every rising edge of the registered ``ilk_in``. No reset acts on the count, which powers up at any
value. The master clears the latch as follows:

#. Read ``STATUS`` (0x3002). ``ILK_LATCHED`` (bit 8) is 1, ``ILK_IN`` (bit 7) shows whether
   ``ilk_in`` is still high, and ``ILK_COUNT`` gives the count.
#. Once ``ILK_IN`` reads 0, write ``CMD`` (0x3001) with ``ILK_CLEAR`` (bit 1) at 1 and
   ``ILK_QUOTE`` (bits [31:16]) at the ``ILK_COUNT`` of that read. The clear acts only while
   the quote equals the count and ``ilk_in`` is low, so an interlock that arrives after the
   read is never cleared by it. A write of 0x2 alone quotes a count of 0.
#. Read ``STATUS`` again. If ``ILK_LATCHED`` is still 1, a new interlock came in; repeat from
   step 2 with the new count. Drives resume five ``clk`` edges after the clear, at the firing's
   current position.

``rst_n`` clears the latch but not the count. After a ``rst_n`` the master reads ``STATUS``
before it sets ``CTRL.ARM`` and compares ``ILK_COUNT`` with its last read, because a moved count
shows an interlock that the reset cleared. ``rst_n`` must be applied after every scan shift, and
the tables, the schedule and the count are then taken as unknown: the master loads the tables
and the schedule again and reads ``STATUS`` before any clear (interface specification, section
Interlock).

Memory BIST
===========

The BIST runs March C- on all eight SRAMs at once and locates every stuck-at cell by macro, word,
data bit and stuck value. It is run through the register port as follows:

#. Clear ``CTRL.ARM`` (0x3000, bit 0) and wait until ``STATUS`` (0x3002) shows ``RUNNING``
   (bit 0) and ``RELOAD_BUSY`` (bit 1) low.
#. Write 1 to ``CMD.BIST_START`` (0x3001, bit 0).
#. Read ``STATUS``. ``BIST_BUSY`` (bit 2) is set, or ``BIST_REFUSED`` (bit 4) if the sequencer,
   a reload or a run was still busy, in which case nothing else changed. A start is never
   executed twice. After a start met by ``rst_n`` the run may have written test data before the
   reset abandoned it and cleared the status, so every table is then loaded again.
#. Poll ``STATUS`` until ``BIST_BUSY`` falls and ``BIST_DONE`` (bit 3) is set. A run takes
   2,560 SRAM cycles, about 1.7 us.
#. ``BIST_FAIL`` (bit 5) is set when any macro failed. Read the result words of each macro m at
   0x3100 + 16m + j.

The result words of one macro are listed below.

====  ====================================================================
j     Contents
====  ====================================================================
0..3  fail map bits [32j+31:32j], bit b set when data bit b failed any read
4     [31] first fail valid, [7:0] first failing word address
5     expected value at the first fail, 0x00000000 or 0xFFFFFFFF
====  ====================================================================

A single stuck-at cell of macro m lies in the first failing word w, at the data bit b of the one
map bit that is set. An expected value of 0x00000000 means that the cell is stuck at 1, and
0xFFFFFFFF that it is stuck at 0. Data bit b of word w holds bit b % 32 of entry 4w + b / 32 of
pattern m. Faults in different macros are located independently. With two faults in one macro
the map shows both bits, but only the first fail in March order is kept.

A run leaves test data in every table and clears ``CTRL.ARM``, so the tables must be written
again before the schedule is armed. A table access during a run waits for its end, while other
addresses, ``STATUS`` among them, are served at once. ``rst_n`` abandons a run and clears its
results, and ``reg_rst_n`` leaves it running.

The procedure was simulated on the gate netlists written from the routed layouts of both levels
in the release run, without delays, in eight runs: no fault, one fault in each of the eight
macros over the set, both stuck values, data bits 0, 64 and 127 among others, two faults in
different macros and two in one macro. Every injected fault was located at its macro and data
bit, and the fault-free run reported none (run record Memory BIST on the final netlist).
``make bist-netlist`` repeats it on the latest layouts.

Views
=====

The make targets that build the block and its views are listed below. The tools of each step are
listed in ``tools/README.rst``.

============================  ==================================================================
Target                        Result
============================  ==================================================================
``make signoff``              every level from a clean checkout to GDS, then sign-off of both
                              levels, the hand-off views, the project's own checks and the BIST
                              on the netlists
``make tile-views``           the tile's layout, abstract and one timing view for each corner
``make top-finish``           the top's layout to GDS, merged with the tile's
``make handoff``              the views below in ``build/handoff/`` and their manifest, once
                              both levels have been through sign-off
``make check-liberty-model``  the top's timing models and the tile's views held to flat timing
============================  ==================================================================

The views of the top are listed below. Those of the tile (its database, DEF, GDS, abstract,
timing views, netlist and parasitics) sit beside them in ``build/handoff/trs_tile``.

============  ===============================================================  ======================================
View          Files in ``build/handoff/trs_top``                               Note
============  ===============================================================  ======================================
layout        ``trs_top.gds``                                                  eight tiles merged
abstract      ``trs_top.lef``                                                  M8 and M9 straps as supply pins
timing model  ``trs_top_func_slow.lib``, ``trs_top_func_typ.lib``,             functional mode, and shift mode
              ``trs_top_func_fast.lib``, ``trs_top_shift_*.lib``               (``scan_en`` and ``test_mode`` at 1)
netlist       ``trs_top.v``                                                    the tile as a module of ``trs_tile.v``
parasitics    ``trs_top_SS.spef``, ``trs_top_TT.spef``, ``trs_top_FF.spef``    the top's own nets, as sign-off
                                                                               extracted them
flat          ``trs_top_flat_SS.spef``, ``trs_top_flat_TT.spef``,              the top and its tiles in one file,
parasitics    ``trs_top_flat_FF.spef``                                         each boundary net joined
constraints   ``trs_top_func.sdc``, ``trs_top_shift.sdc``                      reference pins resolved
============  ===============================================================  ======================================

The committed constraints take the reference pin of each budget from a procedure of the sign-off
command. The hand-off constraints name that pin (the register clock pin nearest the mean
arrival) and source nothing. The parasitics of both levels are sign-off's own. The flat parasitics join them: every net of
a tile instance under the instance's path, and every net that crosses a tile boundary as one net,
with the tile pin as an internal node. The top's timing models are built from the flat file with
the tiles linked as their routed netlists, and the tile's views from the tile's own file. The
clock-to-output arcs of the timing models carry no derate, so the chip's own derate applies to
them. How each view is made is given in Hand-off views, section Views.

Each view serves the chip as follows. The GDS is merged into the chip's layout as it stands,
with the tiles already in it. The abstract is used for placing the block and routing the chip
around it. The netlists and the flat parasitics are used for flat timing of the chip with the block
inside, the flat file read once for the block's instance, and the netlists for the chip's
gate-level simulation with the kit's cell models. Read instead as the top's file with each tile's
file for its instance (``read_spef -path u_tile[i].u_tile``), OpenSTA lost the coupling
capacitance at the tile's port nodes: 3.91 of 7.89 fF of wire at tile 7's ``rx_out_data[103]``
buffer, 22 ps early on that output at SS. The constraints time the block
alone in its two modes with those netlists and parasitics. The tile's database and views are
kept for an engineering change inside a tile.

Each timing model is held to flat timing of the routed top in OpenSTA, with sign-off's netlists
and the flat parasitics, at a 20 ps slew and a 4 fF load, and the tile's views to the tile timed
alone at the worst slew and load that the top presents at each tile pin. The tolerance is 5 ps.
In the release run every model was within 1.71 ps of flat timing at every mode and corner, and
every tile view within 0.58 ps, so the models and views can be used for timing of the block at
the chip level. The tile flow's own views, by which the top was closed and signed off, are not
handed off; against the tile timed with sign-off's parasitics they are off by up to 19.2 ps at SS
and 9.0 ps at FF, so the top's sign-off at the tile pins is backed by flat timing, which passes.

Estimates and open points
=========================

The figures below rest on estimates or were not measured on the released layout:

* The SRAM has a typical timing view only. It is timed at every corner with a 10% derate in place
  of 5%, so every figure of a path through an SRAM is an estimate. The macro has an abstract and
  no layout, and the GDS holds an empty ``fakeram_256x128`` cell where the real macro goes.
* The SRAMs have no power model. Power and static IR drop count 4 mW for each SRAM, read in every
  cycle, so the figures of section 4.3 are estimates.
* The kit's extraction rules hold one typical model. The parasitics of SS, TT and FF come from one
  extraction and are equal.
* The rule deck of sign-off checks a sample of the top die's windows, not all of them.
* The top was closed and signed off with the tile flow's views, written from the router's
  extraction, which differ from the tile timed with sign-off's parasitics by up to 19.2 ps at SS
  (section Views); flat timing of the block passes without them.
* Capture in scan test, the switching of ``scan_en`` and ``test_mode``, and the timing of the BIST
  netlist runs are not checked.
