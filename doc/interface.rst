==========================================
Transmit-receive sequencer interface
==========================================

.. sectnum::
   :depth: 2

Top ports
=========

The ports of ``trs_top`` are listed below. A budget is the share of the period outside the top,
set as input or output delay and counted from the mean clock arrival at the top's registers.
``CHANNELS`` is the sizing parameter of the specification, set to 128.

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
0x3002            ``STATUS``         RO      see bits   status
0x3003            ``RELOAD_WORDS``   RO      0          words sent by the last reload
0x3004            ``RELOAD_CYCLES``  RO      0          cycles from first to last word of
                                                        the last reload, inclusive
0x3005            ``FIRE_COUNT``     RO      0          fire strobes since reset, 32 bits,
                                                        wraps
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

The fields of ``CMD`` are listed below. The register reads 0 and its other bits are ignored.
The two command bits act independently, so a write with both set requests a BIST run and clears
the interlock flag, each by its own rules.

=======  ===============  ====================================================================
Bits     Field            Action of a write
=======  ===============  ====================================================================
[0]      ``BIST_START``   1 requests a BIST run
[1]      ``ILK_CLEAR``    1 clears ``STATUS.ILK_LATCHED`` if ``ILK_QUOTE`` equals
                          ``STATUS.ILK_COUNT`` and ``ilk_in`` is low (see the interlock section)
[31:16]  ``ILK_QUOTE``    the ``ILK_COUNT`` that the master read before the clear, used only
                          with ``ILK_CLEAR``
=======  ===============  ====================================================================

A master written for release 1.1 clears the interlock by writing ``CMD`` = 0x2. That write now
quotes a count of 0 and clears the flag only while ``ILK_COUNT`` is 0, so such a master must be
changed to quote the count.

Every register is read as it stood in the cycle that ends at the grant edge K (see the register
port section), so the three interlock fields of one ``STATUS`` read belong to one cycle. The
fields of ``STATUS`` are listed below. Its other bits read 0. ``ILK_COUNT`` is not reset and
powers up at any value. All other fields are 0 after ``rst_n``.

=======  ================  =============================================================
Bits     Field             Meaning
=======  ================  =============================================================
[0]      ``RUNNING``       the sequencer has started and is not back in its idle state
[1]      ``RELOAD_BUSY``   the reload engine is reading an SRAM or waiting for its grant
[2]      ``BIST_BUSY``     a BIST run is in progress
[3]      ``BIST_DONE``     a run has finished, cleared by the next accepted start
[4]      ``BIST_REFUSED``  a start was refused, cleared by the next accepted start
[5]      ``BIST_FAIL``     any fail map bit of any macro is set
[6]      ``OVER_LIMIT``    the over-limit report at the sequencer in the current cycle
[7]      ``ILK_IN``        ``ilk_in`` as registered at the input
[8]      ``ILK_LATCHED``   the interlock flag, set one edge after bit [7]
[31:16]  ``ILK_COUNT``     interlock count, rising edges of bit [7] modulo 65,536
=======  ================  =============================================================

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

An interlock is latched and counted. The flag ``ILK_LATCHED`` is set whenever the registered
``ilk_in`` is 1 and stays set after ``ilk_in`` falls, until a clear or ``rst_n``. The count
``ILK_COUNT`` adds one for each rising edge of the registered ``ilk_in``, also while the flag is
already set, and wraps from 65,535 to 0. No reset acts on the count, so it never returns to a
value that it held before a reset, and it powers up and leaves a scan shift at any value. The
tiles are cut by the registered ``ilk_in`` OR the flag, and ``ilk_out`` is high while either is,
as well as during an over-limit cut and while ``test_mode`` is 1. Strobes, ``FIRE_COUNT``, the
firing's counters and the schedule run on under the cut, so drives resume at the firing's
current position.

A clear is a ``CMD`` write with ``ILK_CLEAR`` at 1 and ``ILK_QUOTE`` at the ``ILK_COUNT`` that
the master read from ``STATUS``. It is executed at edge W, the edge at which a ``CTRL`` write
would load ``CTRL`` (see the register port section), and its conditions are compared in the one
clk cycle that ends at W. The flag is cleared at W when, in that cycle, ``ILK_QUOTE`` equals
``ILK_COUNT`` and the registered ``ilk_in`` is 0. The registered ``ilk_in`` at 1 is also the set
of that cycle, so a set wins over a clear. Every interlock that the flag holds in that cycle is
already in the count, and one that arrives in that cycle is the set that wins.

``ilk_in`` is sampled at rising ``clk`` edges and must meet the setup and hold of its input
budget. The edges below are rising ``clk`` edges. I is the first edge that samples ``ilk_in``
high and J the first later edge that samples it low. The outcome at the ports is listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Outcome
   * - ``ilk_in`` sampled high at I
     - ``STATUS.ILK_IN`` from I. ``ILK_LATCHED`` and ``ilk_out`` high from I + 1, and
       ``ILK_COUNT`` one higher from I + 1. Every ``drv_out`` pair ``00`` from I + 5. A pulse
       seen by one edge is latched and counted. A pulse that no edge samples is not seen.
   * - ``ilk_in`` falls (sampled low at J), no clear
     - Nothing changes. The flag holds the cut and ``ilk_out``.
   * - Clear at W quoting the current count, with edges W - 1 and W sampling ``ilk_in`` low
     - ``ILK_LATCHED`` is 0 from W, ``ilk_out`` falls at W + 1 unless an over-limit cut holds
       it, and drives resume from W + 5, five edges after the cut's source falls.
   * - Clear at W quoting another count
     - No effect. The write is acknowledged. This is the outcome whenever an interlock has its
       edge I between K - 1 of the ``STATUS`` read that gave the quote and W - 2, for example a
       pulse that arrives while the write crosses into ``clk``.
   * - Clear at W, with edge W - 1 sampling ``ilk_in`` high
     - No effect. The write is acknowledged.
   * - Clear at W, with edge W sampling ``ilk_in`` high for the first time
     - The clear acts, and the set wins at the ports, so the cut and ``ilk_out`` have no gap.
       ``ILK_LATCHED`` reads 0 for the one cycle from W, and from W + 1 it is 1 again and
       ``ILK_COUNT`` is one higher.
   * - Clear at W, with edge W + 1 sampling ``ilk_in`` high for the first time
     - The clear acts. Drives are live for the one cycle from W + 5 and ``ilk_out`` is low for
       the one cycle from W + 1, as after a one-cycle low ``ilk_in`` without the latch. The flag
       is set and the count one higher from W + 2.
   * - Clear with the flag already 0
     - No effect on the flag. The write is acknowledged.
   * - ``rst_n``
     - The flag and ``STATUS.ILK_IN`` are 0 from E2, and ``ilk_out`` is 0 from E2 until R + 3.
       ``ILK_COUNT`` holds its value. After the reset a high ``ilk_in`` is a new rising edge,
       which sets the flag and adds one to the count, also when ``ilk_in`` stayed high through
       the reset.
   * - ``reg_rst_n`` alone
     - Neither the flag nor the count is affected.
   * - Scan shift
     - The flag and the count are scan flops of the top's ``clk`` chains and take shifted data.
       ``ilk_out`` is 1 and every pair ``00`` while ``test_mode`` is 1. ``rst_n`` must be
       applied after a shift, as for every other register, since a shifted 1 in the flag holds
       every drive off until a clear. The count keeps its shifted value, plus one where the
       shift leaves the registered ``ilk_in`` at 1 over a previous input of 0, which counts at E1.

``rst_n`` clears the flag but not the count, and ``ilk_in`` is not sampled from E2 until the
reset ends (edges E2 to R + 1), so a pulse within that window is neither latched nor counted.
After a ``rst_n`` the master therefore reads ``STATUS`` before it sets ``CTRL.ARM`` and compares
``ILK_COUNT`` with the count of its last read. A count that has moved shows an interlock that the
reset cleared, which the master handles as a latched one before it arms the schedule.

After a scan shift every register of the top holds shifted data, and the SRAM wrappers' enable
registers are scan flops too, so the macros may be written during the shift. The master then
applies ``rst_n``, loads the tables and the schedule again and reads ``STATUS`` before any clear
or ``CTRL.ARM``, since a count read before the shift may match the shifted count after a later
interlock.

The master reads ``STATUS``, and once it shows ``ILK_LATCHED`` at 1 and ``ILK_IN`` at 0 it
writes ``CMD`` with ``ILK_CLEAR`` at 1 and ``ILK_QUOTE`` at the ``ILK_COUNT`` of that read. The
read shows the cycle that ends at its grant edge K (see the register port section). The clear
then takes effect only if no interlock has its edge I between K - 1 of that read and W - 1. An
interlock that arrives while the write crosses into ``clk`` leaves the flag set, and one first
sampled at W or W + 1 sets it again after the clear.
A clear therefore never erases an interlock that the ``STATUS`` read did not show. When a later
read still shows the flag set, the master clears again with the new count.

The count wraps, and this is the one case that it cannot tell apart. A clear that quotes a count
read exactly 65,536 interlocks earlier, or a multiple of that, takes effect as if nothing had
happened since. Each interlock needs one edge that samples ``ilk_in`` high and one that samples
it low, so this takes at least 131,072 ``clk`` cycles (87.4 us) between the read and W.

An ``ilk_in`` edge that misses setup or hold at the input register can leave the register's
copies disagreeing for one cycle. A tile may then be cut for one cycle and ``ilk_out`` pulse
without the flag being set, or the flag and the count may disagree about that edge. This is
outside the port's timing rules.

Register port
=============

The register port is a four-phase request and acknowledge port on ``reg_clk``. All its inputs
are sampled and all its outputs are driven at rising ``reg_clk`` edges. ``clk`` must run at least
four times as fast as ``reg_clk``. Every access that the port takes is executed at most once, also
when a reset meets it. Its rules at the pins are these:

#. The master drives ``csr_write``, ``csr_addr`` and ``csr_wdata``, raises ``csr_req`` and holds
   all four until it sees ``csr_ack`` high. It then lowers ``csr_req``.
#. The port takes a request at an edge Q0 that samples ``csr_req`` high when it is out of reset
   (from B1 + 2 after a reset, see the resets section), no request is held, the previous
   request was released at least 3 edges before and the clk domain has lowered the acknowledge
   of the previous access. It captures the inputs at Q0 and passes the request to the clk
   domain.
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
#. A write that the port has taken, and that ``csr_req`` still holds at the edge A1 at which a
   reset reaches the port, is held. The port passes it to the clk domain no further and
   acknowledges it from edge B1 while ``csr_req`` stays high, with ``csr_rdata`` unchanged.
   ``csr_ack`` then falls at P0 as after any access. The write has been executed once or not
   at all, and the acknowledge does not tell which. A read is never held. A read that
   ``csr_req`` still holds at A1 is taken again after the reset as a new request, so every
   read's acknowledge carries the data of its own access.

A single access is shown below, edge by edge.

================  ===========  ======================================  ===========
Edge              ``csr_req``  Port                                    ``csr_ack``
================  ===========  ======================================  ===========
Q0                1            request taken, inputs captured          0
Q0 + 1, Q0 + 2    1            access in the clk domain                0
Q0 + 3 to Q0 + 6  1            acknowledge seen, ``csr_rdata`` loaded  1
P0                0            request released                        0
P0 + 1, P0 + 2    any          no request taken                        0
P0 + 3 or later   1            next request taken                      0
================  ===========  ======================================  ===========

With a master that lowers ``csr_req`` in the cycle after it sees ``csr_ack``, one access that
does not wait takes 8 to 10 ``reg_clk`` cycles (40 to 50 ns).

The clk domain handles the access at the rising ``clk`` edges below. The resets section uses
the same names.

=====  =====================================================  ==================================
Edge   Position                                               Event in the clk domain
=====  =====================================================  ==================================
S      third ``clk`` edge after Q0 (fourth when the request   request seen, inputs copied
       level's change falls within the first's setup window)
K      S + 1, later for a table access whose SRAM is busy     access granted, ``STATUS`` sampled
W      K + 1 for a register, K + 5 for a table entry          access executed (a write lands),
                                                              acknowledge level raised
=====  =====================================================  ==================================

``csr_ack`` rises at the third ``reg_clk`` edge after W, or the fourth when the acknowledge
level's change falls within the setup window of the first.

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
     - The access waits for the reload's last read and is granted within 2 cycles of the
       reload's last address. The reload sends the old word, and ``csr_ack`` comes after the
       reload.
   * - Register access to SRAM p granted before a reload of p is requested
     - The reload waits for the access to end (at most 8 clk cycles) and sends the new word. The
       next strobe is later by the same amount.
   * - Register access to another SRAM or to a non-table address during a reload
     - No interaction, and the order is free.
   * - Table access during a BIST run
     - The access waits for the run and is granted within 2 cycles of the run's last SRAM
       cycle. It then sees test data. Accesses to other addresses are served at once, so
       ``STATUS`` can be polled.
   * - ``BIST_START`` while the sequencer runs, a reload is busy or a BIST run is in progress
     - Refused. ``STATUS.BIST_REFUSED`` is set and the write is acknowledged. Nothing else
       changes: maps, tables, schedule, firings and a running test go on as before. An
       ``ILK_CLEAR`` in the same write still acts by its own rules.
   * - ``trig_in`` rising edge while ``CTRL.ARM`` is 1 during a BIST run
     - Ignored, because a start is taken only while no BIST run is in progress. The run then
       clears ``ARM``. ``trig_out`` stays low and all drives stay idle.
   * - ``BIST_START`` executed at the edge at which a ``trig_in`` rising edge starts the
       sequencer
     - Both are taken. The reload of entry 0 waits for the run, the run's end clears ``ARM``,
       no strobe is issued, and ``STATUS.RUNNING`` falls after that reload.
   * - ``CTRL`` write setting ``ARM`` at the edge at which a BIST run ends
     - ``ARM`` is 0.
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
     - The entry change reads ``CTRL.LAST`` in the cycle that ends at edge F of the last
       repeat's strobe. An entry k >= ``LAST`` is followed by entry 0, so a ``LAST`` lowered
       below the running entry leads to entry 0 at the next entry change.
   * - ``CTRL.ARM`` cleared while the sequencer runs
     - No further strobe. A reload in progress completes, and ``STATUS.RUNNING`` falls at most
       8 cycles after the later of the clear and the reload's last address. The firing in
       progress runs on to its end on ``drv_out``. The sequencer stays stopped even if ``ARM``
       is set again before it is idle, and a new start needs ``ARM`` and a new ``trig_in``
       rising edge.
   * - ``CTRL.LEAK_RATE`` write during a firing
     - The tiles use the new rate within 4 clk cycles of the write's completion.
   * - ``ilk_in`` high during or before a firing
     - The interlock wins. All ``drv_out`` pairs are idle from edge I + 5, where I is the edge
       that samples ``ilk_in`` high, and resume at W + 5 after a clear that takes effect at W
       (see the interlock section). Strobes are still issued (``trig_out`` pulses,
       ``FIRE_COUNT`` counts) and each firing's time runs on, so drives resume at the firing's
       current position. ``ilk_out`` is high from edge I + 1.
   * - ``ILK_CLEAR`` during a firing
     - Drives resume at the firing's current position from W + 5.
   * - ``ILK_CLEAR`` and a rising ``ilk_in`` in the same cycle
     - The set wins, as the interlock section gives edge by edge.
   * - ``ILK_CLEAR`` and an interlock that arrives after the ``STATUS`` read that gave its
       quote
     - No effect if its edge I comes before W. The flag stays set and the count shows the new
       interlock. An interlock whose edge I is W or later sets the flag again after the
       clear.
   * - Over-limit cut and a fire strobe
     - The cut holds across strobes until the accumulator has leaked to 0. The new firing's time
       runs on while the element is idle, and it resumes at the current position. The report
       also shortens the next therapy burst.
   * - Over-limit report in the cycle of a therapy strobe
     - The report counts for the first therapy strobe issued after the edge at which it stands
       in the sequencer's report register (X + 6 for a crossing at X).
   * - ``ilk_in`` and an over-limit cut together
     - Both hold their drives idle. ``ilk_out`` is high while either holds.
   * - Register access and a reset of either domain
     - Executed at most once and acknowledged once, as the resets section gives for each phase
       of the transfer.
   * - Two register accesses
     - They cannot meet, because the port takes one request at a time and acknowledges a held
       request before it takes the next.

Resets
======

Each reset must be asserted for at least 4 ``reg_clk`` cycles (20 ns at 200 MHz), as derived in
the specification. Edges E1 to E5 and R are the edges of the clk reset pipeline given there. The
register port has two edges of its own. A1 is the rising ``reg_clk`` edge at which the port
takes a reset, the second after the assertion of ``rst_n`` or ``reg_rst_n`` (the third when the
assertion falls within the setup window of the first). B1 is the first edge at which it runs
again, the fourth rising ``reg_clk`` edge after the later deassertion of the two (the fifth when
that deassertion falls within the recovery window of the first). The states of the outputs and
registers under each reset are listed below.

=================  =================================================  =====================
Output or field    ``rst_n``                                          ``reg_rst_n``
=================  =================================================  =====================
``drv_out``        idle from E5, never ``11`` at any time             not affected
``rx_out_valid``   0 from E4, words sampled by tile 0 from R + 4 on   not affected
                   are carried
``rx_out_data``    holds its value                                    not affected
``trig_out``       0 from E2 until a new start                        not affected
``ilk_out``        0 from E2 until R + 3, 1 while ``test_mode`` is 1  not affected
``ILK_LATCHED``    0 from E2                                          not affected
``ILK_COUNT``      holds its value                                    holds its value
``csr_ack``        0 from A1 until B1                                 0 from A1 until B1
``csr_rdata``      holds its value                                    holds its value
=================  =================================================  =====================

From B1, ``csr_ack`` is high only for a held write (rule 7 of the register port). Between the
assertion and A1 an acknowledge already on its way can still rise, and it then carries the read
data of its own access. After the later deassertion the port takes a new request at B1 + 2 at the
earliest, the sixth or seventh rising ``reg_clk`` edge. A request raised in the first
``reg_clk`` cycle after the reset is therefore taken at B1 + 2 and executed once as a normal
access. The clk domain runs again from R + 2, long before B1. The port itself acts on a reset
from A1, because the reset reaches it through its synchronizer, so it can still take a request
between the assertion of ``rst_n`` and A1. Such a request reaches no logic in reset. The clk
domain, which is in reset from E2, never sees it, a write is held and acknowledged from B1
without being executed, and a read is taken again after the reset, as the table below gives.
From A1 until B1 + 2 the port takes no request.

No write of the register port takes effect twice. A write that a reset meets in any phase of
its transfer is executed once or not at all, and a request that ``csr_req`` holds through the
reset is acknowledged once. The acknowledge of a held write does not tell whether it was
executed, so the master reads back what it needs to know: the ``TABLE`` or ``SCHED`` word,
``CTRL``, ``STATUS.BIST_BUSY`` and ``BIST_DONE`` after a BIST start, or ``ILK_LATCHED`` and
``ILK_COUNT`` after a clear. A read needs no such step, because a read met by a reset is
executed again after it and acknowledged with its own data. A BIST start that ``rst_n`` meets
after W may have begun its run, which writes test data into every SRAM before the reset
abandons it and clears the BIST status, so the status then reads as if no run had started.
After a BIST start met by ``rst_n`` the master treats every table as overwritten and loads
them again. Table writes need no rule beyond the read-back. A clear
needs none either. One that a reset delays until after a new interlock has no effect, because
its quote is then stale, and a master that finds the flag still set reads ``STATUS`` and clears
again with the current count.

The held request at the port is shown below, edge by edge. Only a write that the port took
before A1 and whose ``csr_req`` is high at A1 is held. A read, a request first sampled high at
A1 or later, or one that was still waiting on rule 2 at A1, is taken after the reset as a new
one.

=========================  ================================================================
Edge                       Port
=========================  ================================================================
A1                         request level and ``csr_ack`` cleared, request held if
                           ``csr_req`` and the request level are both high and it is a write
A1 + 1 to B1 - 1           hold released at any edge that samples ``csr_req`` low
B1                         ``csr_ack`` high while the request is held and ``csr_req`` is high
P0                         ``csr_ack`` low and hold released
P0 + 3, not before B1 + 2  next request taken at the earliest
=========================  ================================================================

The clk domain acts on ``rst_n`` from E2, where it drops any access in progress. Under
``reg_rst_n`` alone it acts on the request level that the port cleared at A1, from edge Y, the
third ``clk`` edge after A1 (the fourth when the level's change falls within the setup window of
the first). Edges Q0, S, K and W are those of the register port section. The outcome of a
transfer met by a reset in each phase is listed below. The phase is the state of the transfer
at the edge at which the clk domain acts on the reset (E2 or Y), and at A1 for the first and the
last row. The master is taken to hold ``csr_req`` until it sees ``csr_ack``. "Held" in the table
applies to a write. A read in any phase from the second row on is not held, but taken again at
B1 + 2 or later and executed and acknowledged as a new access. With both resets the column of ``rst_n`` alone holds whichever
asserts first, because an access that ``reg_rst_n`` lets run on is still cut at E2.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - Both together
   * - Not taken by A1 (waiting on rule 2, or first sampled high at A1 or later)
     - Not held. Taken at B1 + 2 or later, executed once and acknowledged once as a normal
       access.
     - As for ``rst_n`` alone.
     - As for ``rst_n`` alone.
   * - Taken, not seen by the clk domain (S not before E2)
     - Not executed, because the clk domain is in reset from E2 and sees the level low before
       it leaves reset. Held, ``csr_ack`` from B1.
     - Does not occur. A level taken before A1 stays high for a ``reg_clk`` cycle, and the clk
       domain sees it within four ``clk`` edges.
     - As for ``rst_n`` alone.
   * - Seen, not granted (waiting for its SRAM)
     - Dropped at E2 and not executed. A reload or BIST run that had the SRAM is abandoned.
       Held, ``csr_ack`` from B1.
     - Dropped at Y and not executed. Held, ``csr_ack`` from B1.
     - As for ``rst_n`` alone.
   * - Granted, not acknowledged at the port
     - Executed at W if W is E2 or earlier, else abandoned at E2. An abandoned table write
       leaves its SRAM word either old or new, never a mix. A ``CTRL`` or ``CMD`` write
       executed at E2 is overridden by the reset. Held, ``csr_ack`` from B1.
     - Executed at W, at most 8 ``clk`` edges after K, whether W comes before or after A1. The
       acknowledge level rises only if W comes before Y, and falls at Y. Held, ``csr_ack``
       from B1.
     - As for ``rst_n`` alone.
   * - Acknowledged at the port, ``csr_req`` still high at A1
     - Executed once. ``csr_ack`` falls at A1. If ``csr_req`` is still high at B1, ``csr_ack``
       is high again from B1 for the same access with ``csr_rdata`` unchanged, and nothing is
       executed again.
     - As for ``rst_n`` alone.
     - As for ``rst_n`` alone.

When ``csr_ack`` rises at B1 for a held request, the clk domain has finished with that access and
is idle, so a read-back taken after it sees the outcome. Beyond the register port, ``rst_n``
abandons any firing, reload or BIST run (the SRAMs then hold partly test data and the results
are cleared), while ``reg_rst_n`` leaves all of them running.
