=============================================
Transmit-receive sequencer design review
=============================================

.. sectnum::
   :depth: 1

Findings
========

The plan was reviewed before design work against the requirements alone. Concrete cases were
worked through it step by step (area and pin counts against the floorplan, budgets across
boundaries and corners, the clock and power plans and the hazards of the design), and only faults
shown by a failing case were kept. The plan was then fixed. Two further cases (R12 and R13) came from a second reading of the
plan and were fixed in the same way.

The findings are listed below. A row names the testbench run (``+test=NAME``) or the sign-off
check that covers it, and stays open until that run or check exists and passes. Closed on
RTL means that the run passes in the sign-off bench on the RTL. Any later change
to the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Entry 0 is a therapy burst on pattern 0 with three repeats and entry 1 an imaging firing
       on pattern 1. The next reload started during repeat 1, so repeats 2 and 3 fired pattern 1.
     - high
     - The next entry's reload starts only after the strobe of the current entry's last repeat.
     - ``+test=reload_fire``, ``+test=interleave``
     - closed on RTL
   * - R2
     - An element crossed its allowance during an imaging firing that followed a therapy burst.
       The report came while the current entry was imaging and was dropped, so the next therapy
       burst kept its full count.
     - medium
     - Any report between one therapy strobe and the next shortens the next therapy burst.
     - ``+test=interleave``
     - closed on RTL
   * - R3
     - One 32-bit schedule word left 18 bits for repeats and interval, at most 262,143 cycles,
       while a 1,000-cycle therapy burst at 150 cycles per half lasts 300,000 cycles and the
       longest firing 587,265.
     - medium
     - Two words per entry (0x2000 to 0x203F) with a 24-bit interval in clk cycles.
     - ``+test=registers``, ``+test=interleave`` (the longest firing, scaled), ``make longest-firing``
     - closed on RTL: the sign-off bench runs the firing scaled to 13,750 cycles, and
       ``make longest-firing`` runs the 587,265 cycles at full size
       (``runs/trs_top/longest_firing.rst``)
   * - R4
     - From a random start about a quarter of the drive pairs hold ``11``, and the pipelined reset
       clears the drive bank only after three clk edges, or never while clk is stopped.
     - high
     - Each drive bit passes a gate that is open only while the other bit of its pair is 0 and
       ``test_mode`` is 0.
     - assertion in every run, ``+test=reset_clk``, ``+test=reset_both``, sign-off gatesim
     - closed on RTL and on the final netlists of both levels (gatesim of the closing run)
   * - R5
     - A table write waited behind a reload, ``reg_rst_n`` was pulsed for 4 ``reg_clk`` cycles
       and the master then read ``STATUS``. The old write executed about 28 cycles later, and
       its acknowledge answered the read.
     - high
     - The clk side drops an ungranted access when the request level falls, finishes a granted
       one in fixed time and acknowledges only a level still high. The ``reg_clk`` side raises a
       new level only after seeing the acknowledge low. The minimum reset length covers this.
     - ``+test=reset_reg``
     - closed on RTL
   * - R6
     - The kit's model of the SRAM ORs new data into the stored word and starts unknown, so an
       entry never loses a 1 and March C- fails every bit of every macro with no fault.
     - high
     - The project's own model of the macro, in which a write replaces the word, with a stuck-at
       hook, named as the macro's model for sign-off.
     - ``+test=registers``, ``+test=bist``, sign-off gatesim, ``make bist-netlist``
     - closed on RTL and on the final netlist: eight runs on the routed top and tile netlists
       of the release run, with a fault in every macro, each located, and the fault-free run
       clean (``runs/trs_top/bist_netlist.rst``)
   * - R7
     - A read that completed as ``rst_n`` asserted was acknowledged with 0x00000000, because the
       acknowledge already in the synchronizer arrived after the reset cleared the read-data
       register.
     - medium
     - The specification gives the edge from which ``csr_ack`` is low after each reset. The
       read-data register has no reset and loads only when an access completes.
     - ``+test=reset_clk``
     - closed on RTL
   * - R8
     - A BIST run started during a running schedule took all SRAMs in mid-reload and left them
       at zero. The reload resumed and fired a partial aperture.
     - medium
     - BIST starts only with the schedule stopped and the reload idle, is refused and flagged
       otherwise, and leaves the schedule disarmed.
     - ``+test=bist``
     - closed on RTL
   * - R9
     - Sign-off needs a buffer at each switching port. With the tiles flush against the south,
       west and east edges, no row could hold the buffers of the 2,562 ``drv_out``, ``rx_in``
       and ``rx_out`` ports.
     - high
     - A 5 um standard-cell strip between the tile row and those edges. The top grows to about
       640 x 305 um.
     - electrical on ``trs_top``, floorplan check
     - closed by the closing run (electrical passes with a buffer at every port)
   * - R10
     - With a tile insertion delay of about 250 ps at SS inside each top port path, ``rx_out``
       needs 1.05 x (250 + 150) = 420 ps against 377 ps, and tile north inputs miss hold at FF
       by about 49 ps.
     - high
     - A tile insertion target, and a top tree that clocks each tile pin early by it, so that
       top registers, SRAM clock pins and tile registers share one arrival.
     - timing on ``trs_top``, flat timing and clock-tree-sharing checks
     - closed by the closing run: the tile registers meet the top's mean within the
       specification's 10 ps at SS and FF, and flat timing passes in both modes
   * - R11
     - Bump rows and columns alternate VDD and VSS, so one M8 or M9 strap under a row or column
       touches both nets.
     - medium
     - A VDD and a VSS strap side by side under each bump column (M9) and row (M8). Each pad
       touches only its own net's strap, and the feed points lie on that strap.
     - grid, ir and lvs on ``trs_top``
     - closed by the closing run
   * - Minor
     - ``test_mode`` forced ``ilk_out`` low although every drive is held off in that mode.
     - low
     - ``test_mode`` forces ``ilk_out`` high.
     - ``+test=cutoff``
     - closed on RTL
   * - R12
     - The pulse generator drove each phase for ``width`` cycles, so ``width`` set the carrier
       frequency of each element instead of its amplitude, and elements of one firing ran at
       different frequencies and burst lengths.
     - high
     - Each schedule entry carries a half-period H, sent with the strobe. All elements share
       the carrier 2H and the burst length, and ``width`` is the on-time within each half.
     - ``+test=reload_fire``, ``+test=elements``, ``+test=workload``
     - closed on RTL
   * - R13
     - After a reset of one domain alone, the ``reg_clk`` side raised a new request at once, and
       the clk side's acknowledge of an access from before the reset answered it. The new access
       was acknowledged with stale data and never executed.
     - high
     - The request level stays low for at least 3 ``reg_clk`` cycles and rises only while the
       acknowledge is seen low. The clk side acknowledges only while it sees the level high.
     - ``+test=reset_reg``, ``+test=reset_clk``, ``+test=reset_both``
     - closed on RTL
   * - R14
     - Change of the clock plan. With the SRAM clock pins on the register tree (4 to 14 ps
       after the registers), the macro's 55 ps hold took 3,358 hold cells on its 1,112
       inputs and crowded the pin channels. The cases worked through the early clock: SRAM
       inputs at SS with the largest advance (132 ps) keep setup, read data into the read
       registers at SS loses the advance from about 300 ps of slack, and the read registers'
       hold at FF gains it.
     - medium
     - Each SRAM clock pin is tapped from a higher branch of the register tree, 25 to 90 ps
       ahead of the registers at FF. The specification states the window.
     - slack on ``trs_top``, clock-tree-sharing check (``sram_offset``)
     - closed by the closing run
   * - R15
     - Change of the clock plan. The tree builder places each tile pin by the tile view's
       latest register latency, 20 ps above the mean, and its estimates price the trunks 30%
       slow, so the tile registers arrived 1 to 26 ps before the top's and flat timing missed
       at 80 drive outputs. A pin aligned on global-route estimates landed 8 to 30 ps late.
     - high
     - After detailed routing, delay buffers are added and sized at each tile pin on the
       extracted top, from the tile's own mean latency at the pin's slew, and setup and hold
       are repaired once more on the routed wires.
     - flat timing and clock-tree-sharing checks (``tile_alignment``)
     - closed by the closing run

Release 1.1
===========

The latched interlock of release 1.1 was reviewed before its patch was written, against the
requirements, the specification and the interface document, by working the cases of the
change through it edge by edge: one-cycle ``ilk_in`` pulses, a clear in the same cycle as an
``ilk_in`` edge and one cycle either side, a clear during a running firing, a reset of either
domain in the middle of each and in each phase of the register-port transfer that carries the
clear, scan shift and ``test_mode``, and the crossing of the clear from ``reg_clk``. The
findings are listed below. The runs named are those of the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The flag is set and ``ilk_in`` low. The master writes ``CMD`` = 0x2 and holds
       ``csr_req``. The write executes at W1, and ``reg_rst_n`` asserts before the
       acknowledge. ``ilk_in`` is then high for a few cycles and sets the flag again. After
       the reset the held request is served a second time, clears the new latch and drives
       resume, so ``STATUS`` never shows the second interlock. ``rst_n`` alone does the same
       for a pulse after its release.
     - high
     - None in the logic, because the clear rule is the one the change request gives and a
       replay-safe clear changes the register interface. The interface document states the
       outcome, and the rule that avoids it: the master lowers ``csr_req`` when either reset
       asserts and reads ``STATUS`` before it clears again. An interlock event count that the
       clear must quote is proposed for a later release.
     - ``+test=reset_reg``, ``+test=reset_clk`` (clear held through each reset in every
       cycle of its transfer, and the master that lowers its request)
     - open in release 1.1; closed in release 2.0 by row D1, with ``+test=clear_crossing``,
       ``+test=clear_reset``, ``+test=reset_reg``, ``+test=reset_clk`` and
       ``+test=reset_both`` passing in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - E2
     - An ``ilk_in`` edge that misses setup or hold at the input register can let the flag,
       ``ilk_out_q`` and the eight cutoff registers resolve differently: a tile is cut for one
       cycle and ``ilk_out`` pulses, and nothing is latched.
     - low
     - None in the logic, since a synchronizer would break the I + 5 latency. The interface
       document states that ``ilk_in`` must meet its input budget and gives this outcome.
     - ``+test=cutoff`` (a one-cycle pulse inside the budget latches)
     - closed on RTL
   * - E3
     - ``CMD`` = 0x3 while a BIST start is refused: the interface said that nothing else
       changes on a refused start, but the clear acts and drives resume at W + 5.
     - low
     - The interface states that the two ``CMD`` bits act independently, and the row of the
       refused start says so.
     - ``+test=bist`` (0x3 refused during a firing and accepted while idle)
     - closed on RTL
   * - E4
     - ``ilk_in`` first sampled high at W + 1 after a clear at W: drives are live for one
       cycle from W + 5 and ``ilk_out`` is low for one cycle. First sampled at W, the flag
       reads 0 for one cycle with ``ILK_IN`` at 1. Neither was stated.
     - low
     - The interface's interlock table gives both edge by edge, as a one-cycle low
       ``ilk_in`` gives in 1.0.
     - ``+test=cutoff`` (``ilk_in`` first high at W - 1, W and W + 1)
     - closed on RTL
   * - E5
     - A pulse of ``ilk_in`` that ends between the master's ``STATUS`` read and W - 1 is
       latched and cleared by the same write without being read.
     - low
     - The interface states that the flag records an interlock since the last clear, not
       each interlock.
     - ``+test=cutoff`` (pulse sampled at W - 3 and W - 2)
     - closed on RTL
   * - E6
     - ``STATUS`` is the value of the grant cycle, so in the cycle after I it reads
       ``ILK_IN`` 1 and ``ILK_LATCHED`` 0. A master reading both could take it for a
       cleared latch.
     - low
     - The interface states that bit 8 follows bit 7 by one edge and that ``STATUS`` is read
       as it stood in the grant cycle.
     - ``+test=cutoff`` (sweep of the ``ilk_in`` edge against a ``STATUS`` read)
     - closed on RTL
   * - E7
     - After a scan shift a 1 left in the flag holds every drive off and ``ilk_out`` high
       until a clear, and no document asked for ``rst_n`` after a shift.
     - low
     - The interface states that ``rst_n`` must follow a shift.
     - ``+test=cutoff`` (flag outlasts ``test_mode`` until a clear), scan-shift check on the
       ECO netlist
     - closed
   * - E8
     - The OR of the flag lies on the path from ``ilk_in_q`` to the east station's cutoff
       registers, which had +77.7 ps at SS in 1.0, and the flag's output adds load.
     - medium
     - The ECO sizes the flag and the interlock gate, and the ECO's sign-off times the path.
     - slack on ``trs_top_eco``, flat timing on the ECO
     - closed by the ECO's runs

Release 2.0
===========

The plan of the 128-channel derivative was reviewed before design work against the requirements
and the plan alone (rows D1 to D3). The register-port change that D1 calls for was then reviewed
against the requirements, the plan, the specification and the interface document, by working
cases through it edge by edge (rows F1 to F6). Each reset alone and both together were applied at
their minimum length in every phase of a write's transfer, with ``ILK_CLEAR``, a table write and
a BIST start. ``ILK_CLEAR`` was raced against ``ilk_in`` edges and pulses of one to three cycles,
the wrap of the count and quotes read before each reset, and scan shift, ``test_mode`` and the
four-state start were worked as well. The runs named are those of the release 2.0 bench.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - Either change of the register port alone lets a clear erase an interlock. With the bridge
       change alone, the master reads ``ILK_LATCHED`` at 1 and writes ``ILK_CLEAR``, and an
       ``ilk_in`` pulse of 3 cycles sets the flag again about 5 ns later, while the clear still
       crosses into clk. The clear then lands and erases the new interlock without any reset.
       With the quoted count alone, a held request is still served again after a reset.
       ``rst_n`` asserts after a clear's grant and returns the count to 0, a new interlock
       brings it to 1, and the repeated clear, quoting 1, clears the new latch. A held BIST
       start or table write is repeated in the same way.
     - high
     - Both changes. No write takes effect twice under any reset in any phase of its transfer,
       and a request held through a reset is still acknowledged once. A clear quotes
       ``ILK_COUNT`` and acts only while that count is current, and no reset acts on the count.
     - ``+test=clear_crossing`` (3-cycle pulse swept over the crossing of a clear),
       ``+test=clear_reset`` (``rst_n`` after a clear's grant, then a new interlock), and
       ``+test=reset_reg``, ``+test=reset_clk``, ``+test=reset_both`` (each reset at its
       minimum length in every phase of a write's transfer, with ``ILK_CLEAR``, a table write
       and a BIST start)
     - closed: the runs passed in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - D2
     - The northern channels of a tile missed setup on the run to the south drive bank and took
       an extra register. Every earlier rule still held, with the fire latency equal up to the
       counter load and the cutoff within 4 cycles, yet with every delay at 100 the first
       ``01`` of elements 0 to 31 of each tile left one cycle (667 ps) after that of the others.
     - medium
     - The drive path has the same number of stages in every channel, and the fire latency is
       measured at the ``drv_out`` pins of the first and the last element of every tile.
     - ``+test=workload`` (every delay equal, first ``01`` of elements 0 and 127 of each tile
       on one edge)
     - closed: the runs passed in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - D3
     - A make target rebuilt releases 1.0 and 1.1 from the main line's history. It fails in a
       shallow checkout, and it makes the main line build two further 80-channel designs,
       against the rule of one design that builds from its own checkout.
     - low
     - No such target. Each release is rebuilt by checking out its own commit and running its
       own ``make signoff``, and the repository names both commits.
     - none on the main line, which has no target that builds release 1.0 or 1.1. Each is
       rebuilt from its own commit.
     - closed
   * - F1
     - A ``TABLE`` read of SRAM p waits behind a reload of p when ``reg_rst_n`` alone asserts
       for 20 ns. The access is dropped at Y and held, and ``csr_ack`` rises at B1 with
       ``csr_rdata`` still holding the value of the access before it, for example a ``STATUS``
       word. Nothing at the pins marks a held acknowledge, so a master that does not watch the
       reset pins takes that value as the entry. The rule of R7, that an acknowledge carries
       the value of its own access, no longer holds.
     - medium
     - Only a write is held. A read that ``csr_req`` holds through a reset is taken again at
       B1 + 2 as a new request and acknowledged with its own data, which is safe because no
       read has a side effect. The held flag loads only for a request whose captured
       ``csr_write`` is 1 (interface specification, sections Register port and Resets).
     - ``+test=reset_reg``, ``+test=reset_clk``, ``+test=reset_both`` (a ``TABLE`` and a
       ``STATUS`` read met by each reset in every phase, data checked against the model)
     - closed: the runs passed in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - F2
     - An ``ilk_in`` pulse of 3 cycles latches the flag and raises ``ILK_COUNT`` from C to
       C + 1 while the master is not polling. ``rst_n`` alone then asserts for 20 ns and clears
       the flag at E2. After the reset the master writes ``CTRL.ARM`` and raises ``trig_in``,
       and every element fires, although no ``STATUS`` read showed the interlock and no clear
       was written. The specification relies on the master comparing the count with its last
       read, but the interface document gives the master no such step. A pulse that only edges
       E2 to R + 1 sample leaves neither the flag nor a count.
     - medium
     - The interface specification (section Interlock) states that after ``rst_n`` the master
       reads ``STATUS`` and compares ``ILK_COUNT`` with the count of its last read before it
       sets ``ARM``, and that a pulse sampled only at edges E2 to R + 1 is not recorded. The
       integration notes give the same step.
     - ``+test=reset_clk`` (interlock latched, then ``rst_n``, with ``STATUS`` after the reset
       showing the flag at 0 and the count one higher)
     - closed: the runs passed in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - F3
     - The integration notes still give the clear of release 1.1. A master written from them
       reads ``ILK_LATCHED`` at 1 and ``ILK_IN`` at 0 and writes ``CMD`` = 0x2, which quotes a
       count of 0. With ``ILK_COUNT`` at any other value, and it powers up at any value, the
       clear has no effect and the drives stay off, while the notes' next step reads the set
       flag as a new interlock. The notes also tell the master to lower ``csr_req`` when either
       reset asserts, which gives up the held acknowledge, and say that a request held through
       both resets is served once after both end.
     - medium
     - The integration notes follow the interface document. A clear quotes the ``ILK_COUNT``
       of the same ``STATUS`` read and is repeated with the new count while the flag stays set.
       The master keeps ``csr_req`` high through a reset and reads back after a held
       acknowledge, and the reset table gives the held acknowledge.
     - ``+test=cutoff`` (a clear quoting 0 while the count is not 0 leaves the flag set)
     - closed: the runs passed in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - F4
     - ``rst_n`` asserts 3 ns before a ``reg_clk`` edge at which ``csr_req`` is first high.
       The clk domain is in reset from E2, at most 2 ns after the assertion, yet the port takes
       the request at that edge, because the bridge takes the reset only at A1, the next edge.
       The request is held and acknowledged at B1 without being executed. The interface
       document states both this outcome and that the port accepts no transfer while the logic
       behind it is in reset, and the integration notes say that the port takes no request
       while either reset is in effect.
     - low
     - The documents now say that the port acts on a reset from A1 and can take a request
       between the assertion and A1, which reaches no logic in reset: a write is held and
       acknowledged at B1 without being executed, and a read is taken again. The proposed gate
       on the synchronizer output was not taken, because that output falls asynchronously and
       would reach the level register's data input without the combining register that keeps
       every bridge reset synchronous, and the window would still not close for an assertion
       inside the setup window.
     - ``+test=reset_clk``, ``+test=reset_both`` (``csr_req`` first high at each ``reg_clk``
       edge from the assertion to A1)
     - closed: the runs passed in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - F5
     - A ``CMD`` write with ``BIST_START`` executes at W, and ``rst_n`` asserts four clk cycles
       later, before the acknowledge reaches the port. The run writes the first words of every
       SRAM and is abandoned at E2, which clears ``BIST_BUSY``, ``BIST_DONE`` and
       ``BIST_REFUSED``. The held acknowledge follows at B1, and the read-back that the
       interface document names shows the same zeros as a start that never ran, so a master
       can take the tables as intact.
     - low
     - The interface specification (section Resets) states that after a BIST start met by
       ``rst_n`` the master takes every table as overwritten and loads it again, whatever the
       read-back shows.
     - ``+test=reset_clk``, ``+test=reset_both`` (a ``CMD`` write with ``BIST_START`` met by
       ``rst_n`` in every phase of its transfer; the start runs at most once). The rule for the
       master is a statement of the interface and has no run of its own.
     - closed: the runs passed in the release run of ``fe193a1`` and the
       earlier runs of ``5ccb69d`` and ``444b329``
   * - F6
     - A scan shift loads ``ILK_COUNT`` and the schedule with shifted data, and the SRAM
       wrapper's chip-enable and write-enable registers are scan flops, so the macros are
       written while the chains shift. ``rst_n`` after the shift keeps all three, and the
       documents ask for nothing more. A master that read a count of 0x0005 before a shift that
       left 0x0004 meets 0x0005 again after one interlock, and a clear prepared from the old
       read then erases it. A master that arms after the test without reloading fires from
       shifted tables and schedule.
     - low
     - The interface specification (section Interlock) states that a shift leaves the count,
       the schedule and the tables at any value, so after ``rst_n`` the master loads the
       tables and the schedule again and reads ``STATUS`` before a clear or ``ARM``.
     - ``make ilk-shift`` on the routed netlists of the release run of ``fe193a1``: 0xA5C3
       shifted into the 16 ``ILK_COUNT`` flops (chain 66, positions 126 to 237) and the flag set,
       ``scan_en`` and ``test_mode`` lowered, ``rst_n`` held for 20 ns, and ``STATUS`` read twice
       through the register port gives ``ILK_COUNT`` 0xA5C3 and ``ILK_LATCHED`` 0. ``make
       test-ilk-shift`` fails on a load one chain position off and on another expected word. A
       shifted 1 in the registered ``ilk_in`` over a 0 in the previous input counts once more at
       E1 (a trial run with that load, outside the committed run, read 0xA5C4), which the
       interface specification now states.
     - closed

The other cases worked showed no fault. In every phase of a transfer under each reset at 20 ns,
no write executes twice and a held request is acknowledged once, the clk side is idle at most
23.7 ns after the assertion while B1 comes 35 ns or more after it, and a request raised in the
first ``reg_clk`` cycle after the reset is taken at B1 + 2 and executed. A master that holds
``csr_req`` through a whole reset after its acknowledge sees a second acknowledge of the same
access at B1, as the interface document states. ``ILK_CLEAR`` and a BIST start never wait for an
SRAM, so they have no phase of waiting for a grant. A clear has no effect whenever an interlock
has its edge I from K - 1 of its ``STATUS`` read to W - 1, a set at W leaves no gap in the cut, a
held ``ilk_in`` is counted once, the wrap needs at least 131,072 cycles between the read and W,
and no quote read before a reset of either domain matches a later interlock. ``test_mode`` holds
every drive and ``trig_out`` low, and in a four-state simulation the unknown count reaches no
control output unless a clear is issued, which the four-state reset run does not do.

Release 2.1
===========

Three faults of the RTL and one constraint weaker than the specification were found in release
2.0 by working cases through the specification, the interface document and the RTL, and were
mended together in release 2.1 (rows G1 to G4). None changes the architecture. The runs named
are those of the release 2.1 bench.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Entries 0 to 4 run with ``LAST`` 4, and a ``CTRL`` write sets ``LAST`` to 1 after the
       first strobe of entry 2. The entry change compared the index with ``LAST`` for equality,
       so entry 2 was followed by entries 3 to 31, each latched, reloaded and fired, although
       entries past ``LAST`` need not hold anything.
     - high
     - The entry change wraps to entry 0 at k >= ``LAST``. The specification states the cycle
       in which ``LAST`` is read.
     - ``+test=reload_fire`` (``LAST`` lowered to 1 with a repeat to come and to 0 with the
       next entry latched, the strobe spacings checked)
     - closed: release run of 2.1
   * - G2
     - ``ARM`` is cleared while the reload of the next entry runs and set again before the
       reload ends, with ``trig_in`` low. The stop was a level that waited for the reload, so the
       schedule went on without a trigger.
     - high
     - A clear seen while the sequencer runs is held until it is idle and blocks the strobe, so
       a new start needs ``ARM`` and a ``trig_in`` rising edge.
     - ``+test=reload_fire`` (no strobe after the clear, ``STATUS.RUNNING`` 0, then a new
       trigger starts entry 0)
     - closed: release run of 2.1
   * - G3
     - An element's delay ends in the cycle that ends at the next strobe's edge L. The cluster
       loaded the new strobe's N and H at F + 3, so the channel started its old firing with the
       new values: ``01`` for one cycle from F + 5 where the old firing had N = 0, and no pulse
       where the new one has N = 0.
     - medium
     - N and H wait in registers of the cluster from F + 3 and reach the channels' registers at
       L, with the restart.
     - ``+test=reload_fire`` (both cases on one element, its pair checked at F + 5 and F + 6)
     - closed: release run of 2.1
   * - G4
     - The reset pins were bounded by 1 ns (1.5 clk periods) where the reset edges of the
       specification count from an assertion that reaches the first register within one clk
       period.
     - low
     - ``set_max_delay 666.667`` from ``rst_n`` and ``reg_rst_n`` in every mode of the top, met
       at sign-off.
     - sign-off slack of ``trs_top`` (``rst_n`` to ``unit_rst_n_q[3]``)
     - closed: release run of 2.1

Top clock plan after release 2.1
================================

The release run of 2.1 failed the clock-tree-sharing check (row G5), and the top's clock plan
was changed: the tile pins have a tree of their own that splits from the register tree in the
band (the specification, section Clocks). The changed plan was reviewed once, against the
requirements, the specification and the integration notes alone, by working cases through it
(rows G6 to G10). The changed plan was laid out and signed off as release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G5
     - Release 2.1: the tile pins hung on the register tree's trunks, 45 to 75 ps of their
       delay in wire, and were aligned on the router's extraction. The tile registers came out
       -0.7 to +15.2 ps from the top's mean at SS and +11.8 to +33.1 ps at FF, against 10 ps.
     - medium
     - A tree of its own for the tile pins, the register tree fed from the split through root
       delay and a wire detour, and the alignment on a copy of sign-off's extraction.
     - clock-tree-sharing check (``tile_alignment``), sign-off slack of ``trs_top``
     - closed: release run of 2.2
   * - G6
     - Worked from the plan's budgets: a receive path from tile 3 to tile 4 has 13.3 ps between
       the tiles, while the 10 ps window allows 20 ps of skew and the unshared branches of the
       pin tree about 17 ps of derate at SS.
     - high
     - None in the plan's budgets. The window is a bound, and the layout holds the tiles within
       3.2 ps of the mean. Flat timing checks every path between tiles with both trees and the
       tiles' own trees: the paths into tiles 1 to 7 keep at least 83.8 ps of setup at SS and
       20.1 ps of hold at FF.
     - flat timing (tile to tile paths at SS and FF)
     - no fault shown on the layout of 2.2
   * - G7
     - Worked from the plan's budgets: at the ``rx_in``, ``rx_out`` and ``drv_out`` ports the
       derate of the clock paths that the top and the tile do not share leaves the port buffer
       and strip wire 25 ps at SS for setup and asks 20 ps at FF for hold, which one cell path
       cannot give at a ratio of 1.7.
     - medium
     - None in the budgets. Sign-off times these ports with the tile's views and flat timing
       with the tiles' netlists, both with the derate on every unshared clock path. They pass,
       the worst at ``rx_in`` into tile 0 with +4.0 ps of setup at SS at sign-off (+10.3 ps in
       release 2.1) and +4.8 ps in flat timing.
     - sign-off slack of ``trs_top``, flat timing (port boundary paths)
     - no fault shown on the layout of 2.2; the margin fell (listed open)
   * - G8
     - The integration notes ask the chip to clock the ``clk`` pin early by the block's
       insertion, whose ratio of SS to FF (about 1.55) no buffer path matches, so a chip tree
       balanced at SS leaves the block's registers about 30 ps late at FF, which every input with
       a minimum delay of 0 loses in hold.
     - medium
     - The integration notes give the insertion at each corner and the hold that a chip tree
       balanced at SS owes at the inputs.
     - integration notes, section Insertion delay
     - closed by the text
   * - G9
     - Gap: the plan gave no slew for the long runs of one buffer (the 186 um halves, the
       detour), and a detour in one piece reached 120 ps at FF.
     - low
     - A climb buffer splits the detour, and the specification names the clock check that reads
       the slew at every pin of both trees.
     - sign-off clocks of ``trs_top`` (clock slew)
     - closed: release run of 2.2
   * - G10
     - The stated cause (a share of wire) explains at most 14 of the 33 ps at FF, since the other
       part came from the extraction that the alignment read.
     - low
     - The specification states the difference between the corners that the wire share causes
       and that the alignment is set by measurement.
     - specification, section Clocks
     - closed by the text

Notes
=====

Two points were checked and showed no fault. The SRAMs' 50 ps hold time needs about 1,100 hold
buffers at FF, which fit beside the SRAM pin edges where room is kept for them (the routed top
needed three times as many, and R14 replaced them). Peak power is taken at full width, and the
case of width 1, where the drives toggle fastest, is recorded as well.
