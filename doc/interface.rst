==========================================
Transmit-receive sequencer interface
==========================================

.. sectnum::
   :depth: 2

Top ports
=========

The ports of ``trs_top`` are listed below. A budget is the share of the period outside the top,
set as input or output delay and counted from the mean clock arrival at the top's registers.
``CHANNELS`` is the sizing parameter of the specification, set to 80.

================  =============  ===  =====  =======  ========================
Name              Width          Dir  Side   Clock    Budget
================  =============  ===  =====  =======  ========================
``rx_in_data``    256            in   west   clk      270 ps
``rx_in_valid``   1              in   west   clk      270 ps
``rx_out_data``   256            out  east   clk      270 ps
``rx_out_valid``  1              out  east   clk      270 ps
``drv_out``       16 x CHANNELS  out  south  clk      300 ps
``csr_req``       1              in   north  reg_clk  2.5 ns
``csr_write``     1              in   north  reg_clk  2.5 ns
``csr_addr``      16             in   north  reg_clk  2.5 ns
``csr_wdata``     32             in   north  reg_clk  2.5 ns
``csr_ack``       1              out  north  reg_clk  2.5 ns
``csr_rdata``     32             out  north  reg_clk  2.5 ns
``trig_in``       1              in   north  clk      360 ps
``trig_out``      1              out  north  clk      360 ps
``ilk_in``        1              in   north  clk      360 ps
``ilk_out``       1              out  north  clk      360 ps
``clk``           1              in   north           clock, 666.667 ps
``reg_clk``       1              in   north           clock, 5 ns
``rst_n``         1              in   north           asynchronous, active low
``reg_rst_n``     1              in   north           asynchronous, active low
``scan_en``       1              in   north           constant in each mode
``test_mode``     1              in   north           constant in each mode
``scan_in``       72             in   north  shift    3.0 ns
``scan_out``      72             out  north  shift    3.0 ns
================  =============  ===  =====  =======  ========================

Tile t drives ``drv_out[2*CHANNELS*t +: 2*CHANNELS]``, and element e drives
``drv_out[2e+1:2e]`` with bit ``2e`` the positive phase. Element 0 is at the west end. Bit i of
``rx_in_data`` and ``rx_out_data`` crosses the row at one height. ``scan_in[8t+k]`` and
``scan_out[8t+k]`` are chain k of tile t, bits 64 to 70 are the top's clk chains and bit 71 is
its ``reg_clk`` chain.

Tile ports
==========

The ports of ``trs_tile`` are listed below. Their budgets are part of the specification's
partition budgets.

====================  ============  ===  =====  =============================================
Name                  Width         Dir  Edge   Function
====================  ============  ===  =====  =============================================
``clk``               1             in   north  clock, arriving early by the tile's insertion
``rst_n``             1             in   north  synchronous active-low reset from the spine
``rx_in_data``        256           in   west   receive data from the west neighbour
``rx_in_valid``       1             in   west   receive valid, enables the data registers
``rx_out_data``       256           out  east   receive data to the east neighbour
``rx_out_valid``      1             out  east   receive valid, one stage later
``drv_out``           2 x CHANNELS  out  south  element drive pairs after the pair gate
``reload_data``       128           in   north  one pattern word, four entries
``reload_index``      5             in   north  local group index g of the word
``reload_valid``      1             in   north  word valid for this tile
``fire_strobe``       1             in   north  fire strobe
``fire_cycles``       10            in   north  cycle count N sent with the strobe
``fire_half_period``  8             in   north  half-period H sent with the strobe
``leak_rate``         4             in   north  accumulator leak rate (15 is no leak)
``cutoff``            1             in   north  interlock, forces every drive idle
``over_limit``        1             out  north  OR of the tile's cut elements, registered
``scan_en``           1             in   north  scan enable, clock-gate test enable
``test_mode``         1             in   north  forces ``drv_out`` low
``scan_in``           8             in   north  scan chain inputs
``scan_out``          8             out  north  scan chain outputs
====================  ============  ===  =====  =============================================

Element i of the tile drives ``drv_out[2i+1:2i]``. Each north input passes one entry register
before use, and ``over_limit`` leaves from an output register. No tile knows its position.

Register map
============

Addresses are 16-bit word addresses on ``csr_addr``, and data is 32 bits. The map is listed
below. All accesses are acknowledged. Unmapped addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

================  =================  ======  =========  =================================
Address           Name               Access  Reset      Contents
================  =================  ======  =========  =================================
0x0000 to 0x1FFF  ``TABLE``          RW      not reset  pattern p = addr[12:10], entry
                                                        e = addr[9:0]
0x2000 to 0x203F  ``SCHED``          RW      not reset  entry k = addr[5:1], word addr[0]
0x3000            ``CTRL``           RW      0          control
0x3001            ``CMD``            WO      reads 0    commands
0x3002            ``STATUS``         RO      0          status
0x3003            ``RELOAD_WORDS``   RO      0          words sent by the last reload
0x3004            ``RELOAD_CYCLES``  RO      0          cycles from first to last word of
                                                        the last reload, inclusive
0x3005            ``FIRE_COUNT``     RO      0          fire strobes since reset, wraps
0x3006            ``BURST_CYCLES``   RO      0          [9:0] cycles sent with the last
                                                        therapy strobe
0x3100 + 16m + j  ``BIST_RESULT``    RO      0          results of macro m (0 to 7)
================  =================  ======  =========  =================================

A ``TABLE`` entry lies in word e / 4, lane e % 4, of SRAM p, and its fields are those of the
specification's pattern entry. A read returns the entry. A write is a read-modify-write of the
word that leaves the other three lanes unchanged. The ``SCHED`` words and the SRAM contents are
not reset, so each live schedule entry must be written before ``CTRL.ARM`` is set. The fields
of schedule word 0 (address 0x2000 + 2k) are listed below.

=======  ===============  ===========================================
Bits     Field            Meaning
=======  ===============  ===========================================
[2:0]    ``PATTERN``      pattern (SRAM) 0 to 7
[3]      ``KIND``         1 therapy burst, 0 imaging firing
[13:4]   ``CYCLES``       cycle count N (carrier periods)
[21:14]  ``HALF_PERIOD``  half-period H of the carrier, in clk cycles
[29:22]  ``REPEATS``      R, the entry fires R + 1 strobes
[31:30]  reserved         reads 0
=======  ===============  ===========================================

Schedule word 1 (address 0x2001 + 2k) holds ``INTERVAL`` in bits [23:0], the clk cycles from one
fire strobe to the next, also to the next entry's first strobe. Bits [31:24] read 0. The fields
of ``CTRL`` are listed below. Its other bits read 0.

======  =============  ===================================================================
Bits    Field          Meaning
======  =============  ===================================================================
[0]     ``ARM``        schedule armed, a ``trig_in`` rising edge starts it, cleared by the
                       end of a BIST run
[5:1]   ``LAST``       index of the last live schedule entry
[11:8]  ``LEAK_RATE``  leak tick every 2^r cycles for r up to 14, 15 is no leak
======  =============  ===================================================================

The bits of ``CMD`` are listed below. The register reads 0, and the two bits act independently,
so a write of 0x3 requests a BIST run and clears the interlock flag, each by its own rules.

===  ===============  =======  ===========================================================
Bit  Field            Release  Action of a write of 1
===  ===============  =======  ===========================================================
[0]  ``BIST_START``   1.0      requests a BIST run
[1]  ``ILK_CLEAR``    1.1      clears ``STATUS.ILK_LATCHED`` while ``ilk_in`` is low (see
                               the interlock section)
===  ===============  =======  ===========================================================

The fields of ``STATUS`` are listed below. Its other bits read 0. ``STATUS`` is read as it stood
in the cycle in which the access was granted.

===  ================  =============================================================
Bit  Field             Meaning
===  ================  =============================================================
[0]  ``RUNNING``       the sequencer has started and is not back in its idle state
[1]  ``RELOAD_BUSY``   the reload engine is reading an SRAM or waiting for its grant
[2]  ``BIST_BUSY``     a BIST run is in progress
[3]  ``BIST_DONE``     a run has finished, cleared by the next accepted start
[4]  ``BIST_REFUSED``  a start was refused, cleared by the next accepted start
[5]  ``BIST_FAIL``     any fail map bit of any macro is set
[6]  ``OVER_LIMIT``    the over-limit report at the sequencer in the current cycle
[7]  ``ILK_IN``        ``ilk_in`` as registered at the input
[8]  ``ILK_LATCHED``   from release 1.1: the interlock flag, set one edge after bit [7]
===  ================  =============================================================

The six result words of each macro are listed below. Words j = 6 to 15 read 0.

====  =====================================================================
j     Contents
====  =====================================================================
0..3  fail map bits [32j+31:32j], bit b set when data bit b failed any read
4     [31] first fail valid, [7:0] first failing word address
5     expected value at the first fail, 0x00000000 or 0xFFFFFFFF
====  =====================================================================

Interlock
=========

Release 1.0 cuts every drive while ``ilk_in`` is high, and the drives resume by themselves once
it falls. From release 1.1 the interlock is latched: a flag, ``ILK_LATCHED``, is set whenever
the registered ``ilk_in`` is 1 and stays set after ``ilk_in`` falls, until the master clears it
by writing 1 to ``CMD.ILK_CLEAR`` or the core reset (``rst_n``) clears it. The tiles are cut by
the registered ``ilk_in`` OR the flag, and ``ilk_out`` is high while either is, as well as
during an over-limit cut and while ``test_mode`` is 1. Strobes, ``FIRE_COUNT``, the firing's
counters and the schedule run on under the cut as in 1.0, so drives resume at the firing's
current position.

``ilk_in`` is sampled at rising ``clk`` edges and must meet the setup and hold of its input
budget. The edges below are rising ``clk`` edges. I is the first edge that samples ``ilk_in``
high and J the first later edge that samples it low. W is the edge at which a ``CMD`` write is
executed, the same edge at which a ``CTRL`` write would load ``CTRL``. The outcome at the ports
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Outcome (release 1.1)
   * - ``ilk_in`` sampled high at I
     - ``STATUS.ILK_IN`` from I, ``ILK_LATCHED`` from I + 1, ``ilk_out`` high from I + 1,
       every ``drv_out`` pair ``00`` from I + 5, as in 1.0. A pulse seen by one edge is latched.
       A pulse that no edge samples is not seen.
   * - ``ilk_in`` falls (sampled low at J), no clear
     - Nothing changes: the flag holds the cut and ``ilk_out``.
   * - ``ILK_CLEAR`` at W, with edges W - 1 and W sampling ``ilk_in`` low
     - ``ILK_LATCHED`` is 0 from W, ``ilk_out`` falls at W + 1 unless an over-limit cut holds
       it, and drives resume from W + 5, five edges after the cut's source falls as after J
       in 1.0.
   * - ``ILK_CLEAR`` at W, with edge W - 1 sampling ``ilk_in`` high
     - No effect. The write is acknowledged.
   * - ``ILK_CLEAR`` at W, with edge W sampling ``ilk_in`` high for the first time
     - The set wins at the ports: the cut and ``ilk_out`` have no gap. ``ILK_LATCHED`` reads 0
       for the one cycle from W, and is 1 again from W + 1.
   * - ``ILK_CLEAR`` at W, with edge W + 1 sampling ``ilk_in`` high
     - The clear acts. Drives are live for the one cycle from W + 5 and ``ilk_out`` is low for
       the one cycle from W + 1, as a one-cycle low ``ilk_in`` gives in 1.0.
   * - ``ILK_CLEAR`` with the flag already 0
     - No effect. The write is acknowledged.
   * - ``rst_n``
     - The flag is 0 from E2 with ``STATUS.ILK_IN`` and ``ilk_out``. After the reset a high
       ``ilk_in`` sets it again.
   * - ``reg_rst_n`` alone
     - The flag is not affected.
   * - Scan shift
     - The flag is a scan flop of the top's ``clk`` chain at scan port bit 66, right after the
       ``ilk_in`` input register, and takes shifted data.
       ``ilk_out`` is 1 and every pair ``00`` while ``test_mode`` is 1. ``rst_n`` must be
       applied after a shift, as for every other register, since a shifted 1 holds every
       drive off until a clear.

The master clears the flag only once a ``STATUS`` read shows ``ILK_LATCHED`` at 1 and
``ILK_IN`` at 0. A pulse of ``ilk_in`` that ends between that read and edge W - 1 is latched
and cleared by the same write without being read. The flag therefore records that an interlock
was seen since the last clear, and not each interlock. An ``ilk_in`` edge that misses setup or
hold at the input register can leave the register's copies disagreeing for one cycle: a tile
may be cut for one cycle and ``ilk_out`` pulse without the flag being set. This is outside the
port's timing rules.

A ``CMD`` write that a reset meets after its grant is executed again after the reset (see the
resets section). If ``ilk_in`` was sampled high in between, the repeated ``ILK_CLEAR`` clears
that new latch too, and only ``ilk_out`` showed it. A master that must not lose such an event
lowers ``csr_req`` as soon as either reset asserts, which ends the access without a repeat
(rule 6 of the register port), and reads ``STATUS`` before it writes ``ILK_CLEAR`` again.

Register port
=============

The register port is a four-phase request and acknowledge port on ``reg_clk``. All its inputs
are sampled and all its outputs are driven at rising ``reg_clk`` edges. Its rules at the pins are
these:

#. The master drives ``csr_write``, ``csr_addr`` and ``csr_wdata``, raises ``csr_req`` and holds
   all four until it sees ``csr_ack`` high. It then lowers ``csr_req``.
#. The port takes a request at an edge Q0 that samples ``csr_req`` high when neither reset is in
   effect, the previous request was released at least 3 edges before and the clk domain has
   lowered the acknowledge of the previous access. It captures the inputs at Q0.
#. ``csr_ack`` rises after edge Q0 + 3 at the earliest. An access that does not wait for an SRAM
   is acknowledged by edge Q0 + 6. A table access waits for the end of a reload or BIST run that
   holds its SRAM.
#. For a read, ``csr_rdata`` is valid while ``csr_ack`` is high. After a write its value is not
   specified.
#. At the first edge P0 that samples ``csr_req`` low after ``csr_ack`` rose, ``csr_ack`` falls.
   The next request is taken at edge P0 + 3 at the earliest.
#. If ``csr_req`` falls before ``csr_ack``, the access may or may not be executed, and no
   acknowledge is given for it. A later request is taken by the same rules and is acknowledged
   only for itself.

A single access is shown below, edge by edge.

================  ===========  ======================================  ===========
Edge              ``csr_req``  Port                                    ``csr_ack``
================  ===========  ======================================  ===========
Q0                1            request taken, inputs captured          0
Q0 + 1, Q0 + 2    1            access in the clk domain                0
Q0 + 3 to Q0 + 6  1            acknowledge seen, ``csr_rdata`` loaded  1
P0                0            request released                        0
P0 + 1, P0 + 2    any          request held low                        0
P0 + 3 or later   1            next request taken                      0
================  ===========  ======================================  ===========

With a master that lowers ``csr_req`` in the cycle after it sees ``csr_ack``, one access that
does not wait takes 8 to 10 ``reg_clk`` cycles (40 to 50 ns).

Concurrent requests
===================

Requests that meet on one address or resource are resolved as listed below. Where the order is
free, both outcomes are allowed and a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome at the ports
   * - Register access to SRAM p while a reload of p runs, or is granted in the same cycle
     - The access waits for the reload's last read. The reload sends the old word, and
       ``csr_ack`` comes after the reload.
   * - Register access to SRAM p granted before a reload of p is requested
     - The reload waits for the access to end (at most 8 clk cycles) and sends the new word. The
       next strobe is later by the same amount.
   * - Register access to another SRAM or to a non-table address during a reload
     - No interaction, and the order is free.
   * - Table access during a BIST run
     - The access waits for the end of the run and then sees test data. Accesses to other
       addresses are served at once, so ``STATUS`` can be polled.
   * - ``BIST_START`` while the sequencer runs, a reload is busy or a BIST run is in progress
     - Refused. ``STATUS.BIST_REFUSED`` is set and the write is acknowledged. Nothing else
       changes: maps, tables, schedule, firings and a running test go on as before. An
       ``ILK_CLEAR`` in the same write still acts by its own rules.
   * - ``trig_in`` rising edge while ``CTRL.ARM`` is 1 during a BIST run
     - Ignored, because a start is taken only while no BIST run is in progress. The run then
       clears ``ARM``. ``trig_out`` stays low and all drives stay idle.
   * - ``trig_in`` rising edge while the sequencer runs or ``ARM`` is 0
     - Ignored.
   * - Fire strobe due while the reload of its entry is unfinished
     - The strobe waits until 2 cycles after the reload's last address. ``trig_out`` marks the
       strobe that was issued.
   * - Fire strobe while a channel still pulses
     - The channel restarts. The old burst is seen on ``drv_out`` until edge F + 6, then the pair
       is ``00`` for D cycles and the new burst starts at edge F + 6 + D. The accumulator and the
       cut are kept.
   * - ``TABLE`` write to the pattern of the firing in progress
     - Takes effect at the next reload of that pattern. The firing in progress and shadow entries
       already loaded are not changed.
   * - ``SCHED`` write while the sequencer runs
     - Takes effect the next time the sequencer latches that entry. Repeats still to come of
       the current entry use the fields latched before.
   * - ``CTRL.LAST`` write while the sequencer runs
     - The next entry change uses the new value. An entry k >= ``LAST`` is followed by entry 0.
   * - ``CTRL.ARM`` cleared while the sequencer runs
     - No further strobe. A reload in progress and the firing in progress complete, then
       ``STATUS.RUNNING`` falls.
   * - ``CTRL.LEAK_RATE`` write during a firing
     - The tiles use the new rate within 4 clk cycles of the write's completion.
   * - ``ilk_in`` high during or before a firing
     - The interlock wins. All ``drv_out`` pairs are idle from edge I + 5, where I is the edge
       that samples ``ilk_in`` high. In release 1.0 they resume at edge J + 5, where J samples
       it low again. From release 1.1 they resume at W + 5 after an ``ILK_CLEAR`` at W (see the
       interlock section). Strobes are still issued (``trig_out`` pulses, ``FIRE_COUNT``
       counts) and each firing's time runs on, so drives resume at the firing's current
       position. ``ilk_out`` is high from edge I + 1.
   * - ``ILK_CLEAR`` during a firing
     - From release 1.1. Drives resume at the firing's current position from W + 5, as after a
       falling ``ilk_in`` in 1.0.
   * - ``ILK_CLEAR`` and a rising ``ilk_in`` in the same cycle
     - The set wins, as the interlock section gives edge by edge.
   * - Over-limit cut and a fire strobe
     - The cut holds across strobes until the accumulator has leaked to 0. The new firing's time
       runs on while the element is idle, and it resumes at the current position. The report
       also shortens the next therapy burst.
   * - Over-limit report in the cycle of a therapy strobe
     - The report counts for the first therapy strobe issued after the edge at which it stands
       in the sequencer's report register (X + 5 for a crossing at X).
   * - ``ilk_in`` and an over-limit cut together
     - Both hold their drives idle. ``ilk_out`` is high while either holds.
   * - Two register accesses
     - They cannot meet, because the port takes one request at a time.

Resets
======

Each reset must be held for at least 20 ns (4 ``reg_clk`` cycles), as derived in the
specification. Edges E1 to E5 and R are the edges of the clk reset pipeline given there. A1 is
the ``reg_clk`` edge at which the bridge takes a reset, the second edge after its assertion
(the third when the assertion falls within the setup window of the first). The
states of the outputs under each reset are listed below.

================  =================================================  ====================
Output            ``rst_n``                                          ``reg_rst_n``
================  =================================================  ====================
``drv_out``       idle from E5, never ``11`` at any time             not affected
``rx_out_valid``  0 from E4, words sampled by tile 0 from R + 4 on   not affected
                  are carried
``rx_out_data``   holds its value                                    not affected
``trig_out``      0 from E2 until a new start                        not affected
``ilk_out``       0 from E2 until R + 3, 1 while ``test_mode`` is 1  not affected
``ILK_LATCHED``   0 from E2 (release 1.1)                            not affected
``csr_ack``       0 from A1 (A3 at the latest)                       0 from A1 (A3 at the
                                                                     latest)
``csr_rdata``     holds its value                                    holds its value
================  =================================================  ====================

After the later of the two resets ends, the port takes a request at the sixth or seventh rising
``reg_clk`` edge, so a request raised in the first cycle after the reset is taken then. A
request held through a reset is served once after both resets have ended. The outcome of a
register access met by a reset in each phase of its transfer is listed below. The master is
taken to hold ``csr_req`` until it sees ``csr_ack``, and every acknowledge that rises is high for
at least one cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - Both together
   * - Request not yet seen by the clk domain
     - Not executed before the reset. Taken after the clk domain leaves reset, executed once,
       acknowledged once.
     - Nothing reaches the clk domain, or a level that it saw briefly is handled as in the next
       two rows. Taken again after the reset, executed, acknowledged once.
     - Not executed before the resets. Taken after both end, executed once, acknowledged once.
   * - Seen but not granted (waiting for its SRAM)
     - Dropped, and the reload or BIST run that held the SRAM is abandoned. Executed once after
       the reset, acknowledged once.
     - Dropped when the clk side sees the level fall. Executed once after the reset,
       acknowledged once. A different access issued after the reset is the only one executed.
     - Dropped. Executed once after both resets, acknowledged once.
   * - Granted, not yet acknowledged
     - Abandoned. The SRAM word holds either the old or the new value, never a mix. Executed
       again after the reset, acknowledged once.
     - Completes (a write lands) without an acknowledge. Executed again after the reset, with
       the same effect, acknowledged once. A repeated ``ILK_CLEAR`` also clears a latch set in
       between (see the interlock section). A different access issued after the reset gets the
       only acknowledge.
     - As for ``rst_n`` alone, served after both resets have ended.
   * - Acknowledged, ``csr_req`` still high
     - ``csr_ack`` falls from A1 (A3 at the latest). The master has seen it and lowers
       ``csr_req``, and nothing is repeated.
     - As for ``rst_n`` alone.
     - As for ``rst_n`` alone.

In all cases a read's acknowledge carries the value read by the access that it acknowledges,
because the read-data register is not reset and loads only when an access completes. Beyond the
register port, ``rst_n`` abandons any firing, reload or BIST run (the SRAMs then hold partly
test data and the results are cleared), while ``reg_rst_n`` leaves all of them running.
