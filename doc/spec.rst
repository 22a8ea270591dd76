========================================
Transmit-receive sequencer specification
========================================

.. sectnum::
   :depth: 2

Design
======

The transmit-receive sequencer fires the 1,024 elements (8 x ``CHANNELS``) of a spiral-array
therapy-imaging probe and carries the receive beamformer's 256-bit sample bus across the element
row. It is built in the ASAP7 kit for a 1.5 GHz clock, in two levels. The tile, ``trs_tile``,
holds ``CHANNELS`` element channels, 128 in this design. It is hardened once and placed eight
times in a west-east row. The top, ``trs_top``, holds the eight tiles, eight pattern SRAMs, the
sequencer with its schedule, the reload engine, the register port, the memory BIST and the spine
that feeds the tiles from the north.

The two levels are listed below.

=====  ============  ====================  =============  =========================================
Level  Module        Instances             Planned cells  Contents
=====  ============  ====================  =============  =========================================
tile   ``trs_tile``  8 (``u_tile[0..7]``)  36,000         channels, receive stage, spine entry,
                                                          drive bank
top    ``trs_top``   1                     25,000         sequencer, schedule, reload engine, table
                                                          port, BIST, register port, spine stations
=====  ============  ====================  =============  =========================================

A firing starts with a fire strobe from the sequencer. Each channel swaps its shadow entry into
its active entry, waits its firing delay and then drives its element's bipolar pulser with a
burst whose carrier period and length come from the schedule and whose on-time comes from the
pattern. While a firing runs, the reload engine copies the next pattern from its SRAM into the
shadow entries at one 128-bit word (four elements) per cycle. A leaky accumulator in each channel
cuts an element that exceeds its duty allowance, and the sequencer shortens the next therapy
burst when any element was cut. Tables and schedule are loaded through a request and acknowledge
register port on a separate 200 MHz clock. Ports, registers and the outcome of concurrent requests
are given in the interface specification.

Function
========

Patterns and elements
---------------------

A pattern holds one 32-bit entry per element. Its fields are listed below.

=============  =======  =================================================================
Field          Bits     Meaning
=============  =======  =================================================================
``delay``      [15:0]   firing delay D, in clk cycles from the swap to the first drive
``width``      [23:16]  on-time W, in clk cycles, within each half of the carrier period
``allowance``  [31:24]  duty allowance A, the element is cut above A x 256 counted cycles
=============  =======  =================================================================

Pattern entries are stored four to a 128-bit SRAM word. Entry ``e`` lies in word ``w = e / 4``,
lane ``l = e % 4``, bits ``[32l+31:32l]``. Word ``w`` is sent to tile ``t = w / (CHANNELS/4)``
with local group index ``g = w % (CHANNELS/4)``, and lane ``l`` loads channel ``4g + l`` of that
tile. The entry index is therefore the element index ``t * CHANNELS + 4g + l``, and a reload
sends words 0 to ``2 * CHANNELS - 1`` only. Element ``e`` drives ``drv_out[2e+1:2e]``. Bit ``2e``
is the positive phase (pair value ``01``) and bit ``2e+1`` the negative phase (``10``). The
pair ``00`` is idle and ``11`` is never driven. Element 0 is at the west end of the row.

Channel
-------

A channel (``trs_channel``) holds the registers below. The cluster around it holds the firing's
cycle count N and half-period H, as the timeline below gives.

=============  ====  ======  ===========================================
Register       Bits  Reset   Function
=============  ====  ======  ===========================================
shadow entry   32    none    loaded from the reload bus
active entry   16    none    ``width`` and ``allowance``, loaded on fire
state          2     IDLE    IDLE, WAIT (delay count) or PULSE
delay counter  16    0       loaded with ``delay`` on fire
phase counter  8     0       position within the current half-period
polarity       1     0       positive or negative half
cycle counter  10    0       carrier periods remaining
accumulator    16    0       leaky count of driven cycles
cut            1     0       element forced idle by the accumulator
drive          2     ``00``  drive register, feeds the tile's drive bank
=============  ====  ======  ===========================================

Edges are numbered as rising clk edges. Edge F is the edge at which the sequencer's strobe
register loads 1, so ``trig_out`` is high in the one cycle that follows F. The strobe reaches
all channels in the same edge, L = F + 4. The timeline of one element, with D, W, H and N as
above, is given below.

===============  ========================================================================
Edge             Event
===============  ========================================================================
F                sequencer strobe register high, with N and H beside it
F + 1            spine station registers
F + 2            tile entry registers
F + 3            cluster fire register, N and H into the cluster's next-firing registers
F + 4 (L)        N and H moved to the registers that the channels read, active entry loaded
                 from shadow, delay counter loaded with D, state WAIT
F + 5 + D        drive register first non-idle
F + 6 + D        ``drv_out`` first non-idle (after the drive bank register)
F + 6 + D + 2HN  ``drv_out`` idle again, channel IDLE
===============  ========================================================================

The burst on ``drv_out`` lasts 2HN cycles. Counting j from 0 for the cycle after edge
F + 6 + D, the pair in cycle j depends on the position q = j mod 2H as listed below, with
M = min(W, H).

===============  ======
Position q       Pair
===============  ======
0 <= q < M       ``01``
M <= q < H       ``00``
H <= q < H + M   ``10``
H + M <= q < 2H  ``00``
===============  ======

All elements of a firing therefore share the carrier period 2H and the burst length, while W
sets only the on-time within each half and so the amplitude that the pulser delivers. A width of
H or more gives full halves. W = 0, N = 0 or H = 0 gives no pulse, and the channel returns to
IDLE. N is the cycle count sent with the strobe, which for a therapy burst may be shortened
(see the sequencer below).

A strobe always restarts the channel at edge L, also while it still pulses, and the old burst is
abandoned. On ``drv_out`` the old burst is seen until edge F + 6, the pair is ``00`` from edge
F + 6 for D cycles, and the new burst starts at edge F + 6 + D. The accumulator and the cut are
not changed by a strobe. Because the channels see the new N and H only from L, a channel whose
old delay ends in the cycle that ends at L still starts, or does not start, its old firing with
the old N and H.

While the cluster's cutoff register is high (the interlock through the spine), the drive
register loads ``00``. The delay, phase and cycle counters run on, so the firing's time is not
stopped.

Accumulator and cut
-------------------

Each channel integrates its on-time in a 16-bit accumulator with a leak. The registers are
updated at each edge by the rules below, where ``on`` is 1 while the drive register is not
``00``, ``tick`` is the cluster's leak tick and the limit is A x 256.

===========  ===============================================================
Register     Next value
===========  ===============================================================
accumulator  acc + on - (tick and acc /= 0), saturating at 0xFFFF
cut          1 if acc > limit, else 0 if acc = 0, else unchanged
drive        ``00`` while cut, cutoff or reset is set, else the burst's pair
===========  ===============================================================

The accumulator is cleared by reset only. A strobe neither clears it nor releases a cut.
Let X be the edge after which the accumulator first holds a value above the limit. Then cut is
set after edge X + 1, the drive register is ``00`` after X + 2 and ``drv_out`` is idle from edge
X + 3, a cutoff latency of 3 cycles against the requirement of 4. The cut is released only when
the accumulator has leaked down to 0. If the accumulator is 0 after edge Z, the cut clears after
Z + 1 and ``drv_out`` can be driven again from edge Z + 3. The element then resumes at the
current position of its firing, and a cut can therefore hold across any number of strobes. With
``LEAK_RATE`` 15 there is no leak, and a cut element stays cut until ``rst_n``.

The leak tick comes from a free-running 15-bit prescaler in the tile, cleared by the tile reset.
For ``LEAK_RATE`` r from 0 to 14 the tick is high when the low r bits of the count are 0, once
every 2^r cycles. The tick is registered in each cluster, so a channel sees it one cycle after
the prescaler. ``LEAK_RATE`` 15 gives no tick.

Cluster and tile
----------------

The tile is made of the parts below.

==============  ================  ====================================================
Part            Module            Function
==============  ================  ====================================================
spine entry     in ``trs_tile``   one register stage for each north input, and the
                                  output register of ``over_limit``
clusters        ``trs_cluster``   eight channels, replicated fire, cutoff, reset and
                                  leak tick registers, N and H, over-limit OR register
channels        ``trs_channel``   as described above
leak prescaler  in ``trs_tile``   15-bit counter, tick decode by ``leak_rate``
drive bank      in ``trs_tile``   one register per drive bit along the south edge,
                                  then the pair gate
receive stage   ``trs_rx_stage``  256 data registers and a valid register
==============  ================  ====================================================

The shadow entries of group g load when the entry-registered ``reload_valid`` is 1 and
``reload_index`` equals g, through one clock gate per group. The active entries load on the
cluster fire register through one clock gate per group. The pair gate after the bank registers
is ``drv_out[2i] = bank[2i] & ~bank[2i+1] & ~test_mode`` and
``drv_out[2i+1] = bank[2i+1] & ~bank[2i] & ~test_mode``, so a pair cannot show ``11``, even
before reset has reached the bank. The fire, cutoff and reset registers of the clusters and the
spine stations are replicated on purpose and must be kept apart through synthesis, because
merging them undoes the fan-out tree.

Receive bus
-----------

The beamformer's bus enters tile 0 at the west edge of the top and leaves tile 7 at the east
edge, with one register stage in each tile and none at the top. Each tile's 256 data registers
load through clock gates enabled by the incoming ``rx_in_valid`` and hold their value while it is
0. The valid register is a plain register, reset to 0. The value of ``rx_out_valid`` in cycle
n + 8 is that of ``rx_in_valid`` in cycle n, and ``rx_out_data`` in cycle n + 8 is the
``rx_in_data`` of cycle n when that word was valid. Otherwise it holds the last valid word.

Sequencer and schedule
----------------------

The sequencer (``trs_sequencer``) steps through a 32-entry schedule held in flops. Each entry
names a pattern, its kind (therapy burst or imaging firing), the cycle count N, the half-period
H, the repeat count R and the interval between strobes. Field positions are in the interface
specification. Operation follows these rules:

* The sequencer is idle until ``CTRL.ARM`` is 1 and a rising edge is seen on the registered
  ``trig_in``. It then starts at entry 0. A rising edge of ``trig_in`` at any other time is
  ignored.
* On entering entry k the sequencer latches its fields and requests a reload of its pattern.
  The first strobe of the entry follows the reload's last SRAM address by at least 2 cycles, so
  the swap at edge F + 4 comes after the last shadow write at edge c + 5.
* The entry is fired R + 1 times from the same shadow entries. Strobes are at least
  ``interval`` cycles apart, also from the last strobe of one entry to the first of the next.
* After the strobe of the last repeat, the sequencer moves to entry 0 if k >= ``CTRL.LAST``,
  else to k + 1, latches that entry and starts its reload. The reload therefore runs while the
  last firing of the previous entry goes on. The entry change reads ``CTRL.LAST`` in the cycle
  that ends at edge F of the last repeat's strobe, and a ``LAST`` lowered below the running entry
  leads to entry 0 at the next entry change.
* Schedule words written while the sequencer runs take effect the next time that entry is
  latched.
* When ``CTRL.ARM`` is cleared, no further strobe is issued. A reload in progress completes, and
  ``STATUS.RUNNING`` falls at most 8 cycles after the later of the clear and the reload's last
  address. The firing in progress runs on to its end on ``drv_out``. A clear seen while the
  sequencer runs holds it stopped even if ``ARM`` is set again before it is idle. A new start
  then needs ``ARM`` and a new rising edge of ``trig_in``. A clear within 6 cycles after the
  strobe that ends an entry may or may not let the next entry's reload run. No strobe follows
  either way.

With the SRAM free, the reload's first address comes at most 6 cycles after the strobe that ends
an entry, or after the edge that samples a ``trig_in`` rising edge, and the next strobe comes at
most 4 cycles after the reload's last address. The strobe spacing at an entry change is therefore
at least 2 x CHANNELS + 2 and at most max(``interval``, 2 x CHANNELS + 10) cycles, and it equals
``interval`` whenever ``interval`` is 2 x CHANNELS + 10 or more. Repeats of one entry are exactly
``interval`` cycles apart, and intervals of 0 and 1 act as 2, because no strobe follows another
in the next cycle. A start is taken only while no BIST run is in progress. The longest firing,
65,535 + 2 x 255 x 1,023 = 587,265 cycles, fits the 24-bit interval.

A therapy burst is shortened after over-limit reports by a shift s from 0 to 10, cleared when the
sequencer starts. At each therapy strobe s becomes min(s + 1, 10) if a report was seen since the
previous therapy strobe (or since the start), and 0 otherwise. The strobe then carries
max(N >> s, 1) cycles, or 0 when N is 0. Imaging strobes carry N unchanged and neither change s
nor close the report window. A report counts for the first therapy strobe that is issued after
the edge at which the report stands in the sequencer's report register, which is edge X + 6 for a
crossing at X. With N = 1,000 and a report before each therapy strobe, the bursts carry 500,
250, 125 and so on down to 1 cycle. The first therapy burst whose window holds no report carries
the full N again. ``BURST_CYCLES`` shows the count of the last therapy strobe.

``trig_out`` is the strobe register gated by ``test_mode``, a one-cycle pulse per strobe, and
``FIRE_COUNT`` counts strobes. ``ilk_out`` is a register of the interlock OR the over-limit
report, so it is high while the interlock or a cut holds any element off.

Interlock
---------

The interlock is the registered ``ilk_in`` OR the flag ``ILK_LATCHED``. It feeds the spine's
cutoff stations, so every stage count and latency below holds for it as for the registered
``ilk_in``. The input register, the flag and the interlock count sit together in the top, and
their rules at each clk edge are listed below.

==================  ====  =========  ===============================================================
Register            Bits  Reset      Next value
==================  ====  =========  ===============================================================
input register      1     0          ``ilk_in``
previous input      1     none       the input register
``ILK_LATCHED``     1     0          1 if the input register is 1, else 0 if a clear is applied,
                                     else unchanged
``ILK_COUNT``       16    none       count + 1 modulo 65,536 if the input register is 1 and the
                                     previous input is 0, else unchanged
==================  ====  =========  ===============================================================

The reset of the input register and the flag is the ``CONTROL`` branch of ``rst_n``, in reset
from E2. A clear is applied in the cycle in which the register file executes a ``CMD`` write
(the cycle that ends at W) when its ``ILK_CLEAR`` bit is 1 and its ``ILK_QUOTE`` field (write
data bits [31:16]) equals ``ILK_COUNT``. The input register at 1 is the set of that cycle and
wins. The quote comes from the bridge's access registers and the count from its own register,
so the comparison is a 16-bit equality between register outputs, ANDed with the decode that
already gives ``BIST_START``.

The flag, the previous input and the count all load from the one input register, so they agree
on every edge of ``ilk_in`` that meets the input budget. The previous input needs no reset,
because the input register is held at 0 through ``rst_n``. The count has none on purpose, since
no reset may bring it back to a value that a master read before the reset. It counts no edge
while ``rst_n`` holds the input register at 0, and after the reset a high ``ilk_in`` counts as a
new interlock. In a four-state simulation the count stays unknown until a scan load sets it,
because nothing else gives it a value.

``rst_n`` clears the flag, as it clears every other control register. It must, because a scan
shift leaves the flag at any value and ``rst_n`` follows every shift. Nothing is lost by it.
After ``rst_n`` nothing fires until ``CTRL.ARM`` is set again, and the count, which ``rst_n``
leaves alone, shows the master any interlock since its last read.

The previous input and the count's enable add two loads to the input register, whose path to
the east station's cutoff registers is the tightest of the interlock. They are placed beside it.

Reload engine and table port
----------------------------

The reload engine (``trs_reload``) reads words 0 to 2 x CHANNELS - 1 of the selected SRAM, one per
cycle without a stall, once the table port has granted that SRAM. The SRAM address is registered
at edge c, the SRAM reads at c + 1, the reload register (data, per-tile valid and local index)
loads at c + 2, the spine station at c + 3, the tile entry at c + 4 and the shadow entry at
c + 5. ``RELOAD_WORDS`` and ``RELOAD_CYCLES`` record the words and the cycles from first to last
word, inclusive, of the last completed reload. Because a granted reload does not stall, both
equal 2 x CHANNELS.

The table port (``trs_table_port``) arbitrates each SRAM at grant time with the priority BIST,
then reload, then register access. A granted access is not preempted. A register access to SRAM
p waits while a reload or a BIST run uses p, and a reload waits for a register access that was
granted before it. The macro has no bit mask, so a register write of one entry is a
read-modify-write of its word. Each granted register access, to the tables or elsewhere, ends a
fixed number G of clk cycles after its grant, with G at most 8. The table read-modify-write sets
this length.

Register bridge
---------------

The register bridge (``trs_csr_bridge``) joins the ``reg_clk`` port to the clk-domain register file
(``trs_csr``) by a level handshake through two-flop synchronizers in each direction. Its
behaviour at the pins and the edges Q0, S, K, W, A1 and B1 are given in the interface
specification. The ``reg_clk`` side is reset by either reset, through the combined reset of
section Resets, and the clk side by the ``CONTROL`` branch of ``rst_n``. The registers are
listed below.

=================  =======  ========  ==============================================================
Register           Clock    Reset     Function
=================  =======  ========  ==============================================================
request level      reg_clk  0         access passed to the clk side
rest count         reg_clk  0         2 bits, cycles with neither the level nor the held flag
                                      high, saturating at 2
held flag          reg_clk  by rule   write taken before a reset and still held by ``csr_req``
``csr_ack``        reg_clk  0         acknowledge at the pin
hold registers     reg_clk  none      ``csr_write``, ``csr_addr`` and ``csr_wdata`` captured at Q0
``csr_rdata``      reg_clk  none      read data at the pin
state              clk      IDLE      IDLE, WAIT, RUN or ACK
acknowledge level  clk      0         access finished while the level was high
access registers   clk      none      copy of the hold registers, loaded at S
read-data          clk      none      loaded at W
=================  =======  ========  ==============================================================

The ``reg_clk`` side follows these rules:

* While the bridge is in reset (edges A1 to B1 - 1), the level, the rest count and ``csr_ack``
  are 0, and the held flag loads ``csr_req`` AND (held flag OR (level AND captured write)). At
  A1 it therefore takes a write that the port has passed on and that ``csr_req`` still holds,
  and at later reset edges it can only clear. A read is never held, because it has no effect
  that a second execution could repeat. A read that a reset meets is taken again after the reset
  as a new request, so its acknowledge always carries its own data.
* Out of reset, the held flag loads held flag AND ``csr_req``. While it is set, ``csr_ack`` loads
  ``csr_req``, the level stays 0 and the rest count stays 0. A held request is acknowledged from
  B1 without being passed to the clk side again, and the flag clears at P0.
* The level rises when ``csr_req`` is 1, the held flag and the synchronized acknowledge are 0 and
  the rest count has reached 2, so that neither the level nor the held flag has been high for 3
  cycles. The hold registers capture the inputs on that edge. The level falls at the first edge
  that samples ``csr_req`` low.
* For a request that is not held, ``csr_ack`` loads the synchronized acknowledge while the level
  and ``csr_req`` are 1, and 0 otherwise. ``csr_rdata`` loads from the read-data register on the
  edge at which ``csr_ack`` rises for such a request, and never for a held one.

The clk side follows these rules:

* In IDLE, a level seen high (edge S) copies the hold registers into the access registers and
  enters WAIT.
* In WAIT the clk side requests the table port or the register file. If the level is seen low
  before the grant, the access is dropped and the state returns to IDLE. At the grant (edge K) it
  enters RUN.
* In RUN the access completes G cycles after the grant, at W, and loads the read-data register,
  which has no reset and loads only on completion. The state enters ACK and raises the
  acknowledge level if the level is still seen high, and returns to IDLE otherwise.
* In ACK the acknowledge level falls, and the state returns to IDLE, when the level is seen low.

A write is passed to the clk side only by a rising level, and a held write never raises it, so a
reset cannot make the bridge pass one write twice. The clk side cannot repeat an access by
itself either. After ``rst_n`` it leaves reset only once its synchronizer shows the level low
(section Resets), and under ``reg_rst_n`` alone it sees the level fall and drops or finishes the
access. A write met by a reset is therefore executed once or not at all, and a read at most
twice.

The 3-cycle rule keeps the level low for 15 ns, which covers the clk side seeing the fall
(3 clk cycles, 2 ns), finishing a granted access (G = 8 cycles, 5.3 ns) and lowering its
acknowledge (1 cycle). A granted access abandoned by the ``reg_clk`` side therefore always sees
the level low at its completion and is not acknowledged to a later request. The rest count
starts again when a held flag clears, so the next request after a held one is also taken at
P0 + 3 at the earliest.

The held flag has no reset value of its own, because every reset edge loads it. At power-up the
level, the flag and the captured write flag hold any value, so a request that ``csr_req`` raises
before the first reset has ended may be held and acknowledged without being executed.

Memory BIST
-----------

The BIST (``trs_mbist``) runs March C- on all eight SRAMs in parallel, over the 256 words of
128 bits. Its elements are listed below, ten operations per word and 2,560 SRAM cycles in all.

====  =====  ==========
Step  Order  Operations
====  =====  ==========
1     up     w0
2     up     r0, w1
3     up     r1, w0
4     down   r0, w1
5     down   r1, w0
6     up     r0
====  =====  ==========

For each macro the BIST keeps a sticky 128-bit map with one bit per data bit that failed any
read, the first failing word address with a valid bit, and the expected value at that first
fail, stored as one bit. Map bit b belongs to lane b / 32, entry bit b % 32. ``STATUS.BIST_FAIL``
is the OR of all maps. A start (``CMD.BIST_START``) is accepted only while the sequencer is idle,
the reload engine is idle and no BIST run is in progress. It clears the results and
``BIST_REFUSED``, sets ``BIST_BUSY`` and at the end sets ``BIST_DONE`` and clears ``CTRL.ARM``,
because all tables then hold test data. A start at any other time is refused, ``BIST_REFUSED``
is set, and nothing else changes.

Observing each data bit separately is what makes the test locate faults rather than only detect
them. The fault model is the constant fault of Popkov ("Check and diagnostic tests for
conjunctors, disjunctors and inverters", section 1), in which a faulty element gives 0 or 1
whatever its inputs, here a memory cell stuck at 0 or 1. In that paper's terms (section 2) a check
test tells which elements are faulty, a diagnostic test also tells the constant of each, and one
observed output per element is always a diagnostic test. When each output combines several
elements, both tests need at least of the order of k(log2 N - log2 k) circuits for k faults among N
elements (section 3). Yablonsky ("Some questions of reliability and control of control systems",
section III) states the checking problem as telling the sound state apart from each fault class
and the diagnostic problem as telling every two classes apart, for which a test needs at least
log2 m binary answers for m classes. One macro has 256 x 128 x 2 = 65,536 single stuck-at cell
faults, so a diagnosis needs at least 17 bits of result, and the flag ``STATUS.BIST_FAIL`` can
only check. Here each data bit of a macro is an output of its own, so the map bit names the
faulty bit and the expected value at the first fail names its constant. A stuck-at-1 cell first
fails in step 2 with expected value 0, a stuck-at-0 cell first fails in step 3 with expected
value 1, and only reads of that cell fail. The map bit, the first failing address and the
expected value therefore name the macro, word, bit and stuck value of a single fault in one
pass. Faults in different macros are located independently. For two faults in one macro the map
still names both bits, but only the first fail in March order is kept, so a stuck-at-1 cell is
reported ahead of a stuck-at-0 cell at a lower address.

The kit's behavioural model of ``fakeram_256x128`` ORs new data into the stored word, so the
project keeps a model of the macro, named as the macro's model for sign-off. In it a write
replaces the addressed word, and a stuck-at fault (macro, address, bit, value) can be injected
from the testbench.

Units and modules
=================

The top contains the units below, one module per file. SRAMs, clock gates and synchronizers are
only instantiated through their wrappers.

==================  ==================  ======================================================
Unit                Module              Function
==================  ==================  ======================================================
register bridge     ``trs_csr_bridge``  four-phase port in ``reg_clk``, level handshake to clk
register file       ``trs_csr``         address decode, control, status, schedule write
sequencer           ``trs_sequencer``   schedule, burst and firing interleave, shortening
reload engine       ``trs_reload``      one 128-bit word per cycle to the spine
table port          ``trs_table_port``  SRAM arbitration, 32-bit read-modify-write
memory BIST         ``trs_mbist``       March C- on all SRAMs, per-bit fail maps
spine               ``trs_spine``       west and east stations, fan-out and over-limit OR
SRAM                ``trs_sram``        wrapper of ``fakeram_256x128`` (``u_sram[0..7]``)
clock gate          ``trs_clock_gate``  integrated clock gate, test enable on ``scan_en``
synchronizer        ``trs_sync``        two-flop data synchronizer
reset synchronizer  ``trs_reset_sync``  two flops, asynchronous assertion, synchronous release
==================  ==================  ======================================================

The west station serves tiles 0 to 3 and the east station tiles 4 to 7. Each sits at the middle
of its half-row and adds one register stage to the reload data (one copy per station), the
per-tile ``reload_valid`` and local index, the strobe with N and H, ``leak_rate``, ``cutoff`` and
the per-tile reset. Each tile's ``over_limit`` takes a collection register of its own on the way
to the station, placed between the tile and the station, and the station registers the OR of its
four collection registers. The run from the farthest tile's spine entry to its station, about
173 um, is then split in two, and the report arrives one cycle later, which the sequencer
allows, since a report only has to stand before the next therapy strobe. Tiles do not know their
position, because the top decodes each tile's ``reload_valid``.

Pipelines and latencies
=======================

The stage counts below are the same in all tiles, because the tiles share one layout and
both stations have the same stages.

====================================  ===========================================  ========  ============
Path                                  Stages                                       Latency   Requirement
====================================  ===========================================  ========  ============
fire strobe to channel load           sequencer, station, entry, cluster, channel  4 cycles  at most 6
reload address to shadow write        SRAM, reload register, station, entry,       5 cycles  one word per
                                      shadow                                                 cycle
crossing to ``drv_out`` idle          cut, drive register, drive bank              3 cycles  at most 4
``ilk_in`` to every ``drv_out`` idle  input register, station, entry, cluster,     6 stages  none
                                      drive register, drive bank
crossing to sequencer report          cut, cluster OR, tile output, collection     6 cycles  none
                                      register, station OR, sequencer input
                                      register
``rx_in_*`` to ``rx_out_*``           one register per tile                        8 cycles  exactly 8
====================================  ===========================================  ========  ============

The first ``drv_out`` edge of an element is edge F + 6 + D. For ``ilk_in``, if edge I is the
first edge that samples it high, all ``drv_out`` pairs are idle from edge I + 5. Drives resume
from edge W + 5 after a clear that takes effect at edge W, because the flag then falls at W as
the registered ``ilk_in`` falls at the first edge that samples ``ilk_in`` low. ``ilk_out`` rises
after edge I + 1, and after edge X + 7 for a crossing at X.

Clocks and modes
================

Clocks
------

Two asynchronous clocks are used. Their targets are listed below.

===========  =======  ==========  =================  ===============================
Clock        Port     Period      Setup / hold unc.  Domain
===========  =======  ==========  =================  ===============================
``clk``      clk      666.667 ps  20 / 8 ps          tiles and all top logic but the
                                                     register front end
``reg_clk``  reg_clk  5 ns        150 / 8 ps         ``reg_clk`` side of the bridge
shift        both     10 ns       as above           every scan chain
===========  =======  ==========  =================  ===============================

The clock plan gives the registers of both levels one arrival. The tile's own tree has a mean
insertion of about 245 ps at SS and 158 ps at FF from its ``clk`` pin, and its port registers,
including the receive registers behind their clock gates, lie within the sign-off window of
30 ps around the mean. The top's tree delivers the clock to each tile's ``clk`` pin early by
that insertion, so that the tile registers and the top's registers arrive together. Without
this the tile's insertion would fall into every top port path, because the top's port budgets
count from the mean arrival at the top's registers.

The alignment that the design holds to is listed below. Each figure is the mean of the early
and late arrival, taken in the flat view of the routed top linked with the tile's netlist and
each level's extraction, and is checked at SS and at FF by the clock-tree-sharing check.

=====================================  ============================  ============================
Sinks                                  SS, against the top's mean    FF, against the top's mean
=====================================  ============================  ============================
registers of each tile (mean)          within +-10 ps                within +-10 ps
SRAM clock pins                        50 to 150 ps early            25 to 90 ps early
=====================================  ============================  ============================

The SRAM clock pins are clocked early on purpose. The macro needs 50 ps of hold on its 139
inputs (55 ps with the derate), which took about 3,400 hold cells when the SRAMs were clocked
with the registers, while its read data keeps about 300 ps of setup slack into the read
registers. Each SRAM is therefore tapped from a higher branch of the register tree. Its inputs
keep over 100 ps of setup slack with the advance at SS.

The tile pins have a clock tree of their own. A wire's delay is the same at both corners, while
a buffer's is about 1.7 times longer at SS than at FF, so a tile's registers meet the top's mean
at both corners only if the path through the tile pin holds the same share of wire as the path
to the top's registers. The tile's own tree holds about a fifth of its insertion in wire. Tile
pins hung on the register tree's trunks held 45 to 75 ps of wire in about 230 ps, and the tile
registers behind them came out 12 to 18 ps later against the top's mean at FF than at SS, which
no delay at the pins can remove. The split below keeps that difference within a few ps, and the
alignment itself is set by measurement on the routed top.

The two trees are listed below. They share a head buffer beside the ``clk`` pin and a buffer
at the split point in the band above the tile row, 116 um below it through the gap between
SRAMs 3 and 4.

=================  ===============================================================================
Tree               Beyond the split point
=================  ===============================================================================
tile pins          a binary tree of ``BUFx12f`` along the band: a buffer at the split, two to the
                   middle of each half (186 um), one to the middle of each quarter (93 um), so that
                   every pin sees the same wire and cells, and a leaf buffer at each pin (46 um)
top registers,     root delay buffers at the split, a detour buffer 140 um east along the band, a
SRAM pins          climb buffer at the north edge east of the SRAM row, a feed buffer back at the
                   root and the tree builder's tree below it (20 ps skew bound); the detour's wire
                   stands for the wire of the tile's own tree
=================  ===============================================================================

The block is aligned on the routed top, extracted as sign-off extracts it. Root delay buffers are
added while the tiles are late. Then delay buffers are added at each tile pin, and the leaf and
those buffers each take the size and threshold (LVT or RVT, x2 to x12) that bring the tile's mean
insertion, from the tile's own routed layout at the slew at the pin, plus the pin's arrival
nearest the mean of the top's registers at both corners. Sign-off's clock check reads the slew
at every pin of both trees at every corner, the long runs of the split and the detour included.

Modes and test inputs
---------------------

Two modes are timed. Their settings are listed below.

=====  ===========  =============  ============================  ====================
Mode   ``scan_en``  ``test_mode``  Clocks                        Purpose
=====  ===========  =============  ============================  ====================
func   0            0              clk 666.667 ps, reg_clk 5 ns  operation
shift  1            1              both 10 ns                    scan load and unload
=====  ===========  =============  ============================  ====================

While ``test_mode`` is 1, the reset synchronizers are bypassed so the reset pins act directly,
``drv_out`` and ``trig_out`` are forced low so that a shift cannot fire an element, and ``ilk_out``
is forced high, which is true while all drives are held off. ``scan_en`` selects the scan path
of the flops and is the test enable of the clock gates.

Clock-domain crossings
----------------------

Each crossing uses one of the schemes below. The data paths are bounded in delay so that they
settle before their qualifying level has passed its synchronizer.

===================================  ==========  ====================================  ==============
Signal                               Direction   Scheme                                Bound
===================================  ==========  ====================================  ==============
request level                        reg to clk  ``trs_sync``, two flops               one clk period
acknowledge level                    clk to reg  ``trs_sync``, two flops               one clk period
hold registers (write, addr, wdata)  reg to clk  stable while the level is high        one clk period
read-data register                   clk to reg  stable while the acknowledge is high  one clk period
``rst_n``                            to clk      ``trs_reset_sync``                    one clk period
``rst_n``                            to reg_clk  ``trs_reset_sync``                    one clk period
``reg_rst_n``                        to reg_clk  ``trs_reset_sync``                    one clk period
===================================  ==========  ====================================  ==============

Resets
======

Structure
---------

Each domain has an asynchronous active-low reset (``rst_n`` for clk, ``reg_rst_n`` for
``reg_clk``). It asserts a two-flop reset synchronizer asynchronously and is released through it
synchronously. Beyond the synchronizer the reset is a pipelined synchronous reset, so every other
register is a plain scan flop. The ``reg_clk`` side also watches ``rst_n`` through a second reset
synchronizer in ``reg_clk``.

Edges are counted from E1, the first clk edge that takes the asserted reset into the first
register stage after the synchronizer. E1 is the first edge after the assertion, or the second
if the assertion falls within that edge's setup window. On release, R is the edge after which
the synchronizer output is high, the second or third clk edge after the deassertion. The
pipeline is listed below.

==============================================  =============  ============
Registers                                       In reset from  Running from
==============================================  =============  ============
first reset stage of each top unit              E1             R + 1
top logic, station per-tile reset registers     E2             R + 2
tile entry reset register                       E3             R + 3
entry valid, receive valid, prescaler, cluster  E4             R + 4
channel control state, drive bank               E5             R + 5
==============================================  =============  ============

All ``drv_out`` pairs are therefore idle from edge E5 on, and no pair shows ``11`` at any time,
also from a random start with clk stopped, because of the pair gate. ``rx_out_valid`` is 0 from
E4, and ``trig_out`` and ``ilk_out`` are 0 from E2 (``ilk_out`` is 1 while ``test_mode`` is 1).
On the ``reg_clk`` side both reset synchronizer outputs are combined and registered once more
before they reach the bridge, because they fall asynchronously and the bridge uses them as
synchronous resets. The bridge's edges are listed below.

======  ========================================================  ===========================
Edge    Position                                                  Bridge
======  ========================================================  ===========================
A1      second rising ``reg_clk`` edge after the assertion of     level and ``csr_ack``
        ``rst_n`` or ``reg_rst_n``, third when the assertion      cleared, held flag loaded
        falls within the combining register's setup window
B1      fourth rising ``reg_clk`` edge after the later            first edge out of reset,
        deassertion of the two, fifth when that deassertion       acknowledge of a held
        falls within the synchronizer's recovery window           request
B1 + 2  sixth or seventh edge after the later deassertion         first new request taken
======  ========================================================  ===========================

B1 counts two edges for the synchronizer, one for the combining register and the bridge's own
edge. The new request waits two more for the rest count, which the reset cleared.

Effect of each reset
--------------------

The effect of each reset is listed below. Outcomes at the ports for each phase of a register
transfer are given in the interface specification.

===================  ==========================================================================
Reset                Effect
===================  ==========================================================================
``rst_n`` alone      The clk domain is reset. The sequencer stops, ``CTRL`` and all status,
                     statistics, BIST results and the interlock flag return to 0, a reload or
                     BIST run is abandoned, and all drives are idle. Table SRAMs, the schedule,
                     the shadow and active entries, ``ILK_COUNT`` and the read-data register
                     keep their contents. The ``reg_clk`` side sees the reset through its
                     synchronizer, holds the level and ``csr_ack`` at 0 and accepts no transfer
                     until the clk domain is out of reset. An access in progress is executed
                     only if it completed by E2, and a request held through the reset is
                     acknowledged once from B1 (a read is taken again after the reset).
``reg_rst_n`` alone  The ``reg_clk`` side is reset. The clk domain runs on, with the schedule,
                     firings, reloads and BIST unaffected. An access that is not yet granted is
                     dropped, and one already granted completes without an acknowledge. A
                     write held through the reset is acknowledged once from B1 and not passed
                     on again, and a read is taken again after the reset.
both together        The whole design is reset as above. A write held through both is
                     acknowledged once from B1 after the later deassertion and is executed at
                     most once, before the reset. A read is taken again after the reset.
===================  ==========================================================================

Minimum length
--------------

Each reset must be held long enough for the synchronizers, the pipeline and the register
bridge's handshake that it clears. The items are derived below with the clk period of 0.667 ns,
the ``reg_clk`` period of 5 ns and the bridge's granted-access length of at most 8 clk cycles.
The rule that no access is executed twice asks two things of the reset. The clk side must see
the level of a held request low before it can act on it again, and it must have finished with
that access before B1 acknowledges it.

For ``rst_n``, the clk pipeline and the ``reg_clk`` side's view of the reset must both be
complete before the release. The chain is listed below.

=========================================================================  =========  =======
Item                                                                       Cycles     Time
=========================================================================  =========  =======
clk synchronizer takes the reset (E1) and the pipeline reaches the         6 clk      4.0 ns
farthest channel (E5)
``reg_clk`` side takes the reset (A1, at most the third edge) and drops    3 reg_clk  15.0 ns
its level
clk-side level synchronizer shows the level low, so the clk side cannot    3 clk      2.0 ns
take a held request again when it leaves reset
longest chain (second and third rows)                                                 17.0 ns
=========================================================================  =========  =======

For ``reg_rst_n``, the clk domain keeps running and sees the level fall while the ``reg_clk``
side is still in reset. The chain is listed below.

========================================================================  =========  =======
Item                                                                      Cycles     Time
========================================================================  =========  =======
``reg_clk`` side takes the reset (A1, at most the third edge) and the     3 reg_clk  15.0 ns
level falls
clk-side level synchronizer shows the level low                           3 clk      2.0 ns
total                                                                                17.0 ns
========================================================================  =========  =======

The clk side then acts on the fall at edge Y, the third or fourth clk edge after A1, so at most
4 clk cycles after it. An access granted before Y completes within 8 clk cycles without an
acknowledge, and an acknowledge already high falls at Y. The clk side is therefore idle at most
13 clk cycles (8.7 ns) after A1, which is at most 23.7 ns after the assertion. This does not add
to the reset length, because B1 comes at least 15 ns after the deassertion (four edges) and so
at least 35 ns after the assertion of a reset of the minimum length. The acknowledge of a held
request at B1 therefore always follows the end of its access, and the level of a later request
rises later still. Under ``rst_n`` the clk side is idle from E2, about 2 ns after the
assertion.

Rounded up to whole ``reg_clk`` cycles, each chain needs 4 cycles. The minimum length of
``rst_n`` and of ``reg_rst_n`` is 4 ``reg_clk`` cycles, 20 ns, which is also 30 clk cycles. The
held flag adds no item, because it is loaded at A1 and needs nothing of the clk side but the
two conditions above. A held request is acknowledged at B1, the fourth or fifth rising
``reg_clk`` edge after the later deassertion, and a new request is taken at B1 + 2, the sixth or
seventh. The return of the clk side's acknowledge through the ``reg_clk`` synchronizer is
covered by the rule that the level rises only while the synchronized acknowledge is 0, and does
not add to the reset length.

Sizing
======

The sizing parameter ``CHANNELS`` is a multiple of 8 from 80 to 128, and the array is always
8 x CHANNELS elements. Releases 1.0 and 1.1 set it to 80, the value nearest the requirement's
estimate of 36,000 cells a tile. This design sets it to 128, the full 1,024-element array, in
which the reload uses every word of a pattern SRAM. The record is listed below (synthesis at SS
with RVT and LVT cells, before scan).

===============  ========  ======  ======  ==========  ===========================================
Step             CHANNELS  Cells   Flops   Area (um2)  Note
===============  ========  ======  ======  ==========  ===========================================
plan estimate    128       36,000                      requirement's estimate
first synthesis  80        38,913  9,871   5,786       releases 1.0 and 1.1
this design      128       63,490  15,839  9,309       113 flops a channel, about 14,000 inverters
                                                       because the kit's flops have an inverted
                                                       output
===============  ========  ======  ======  ==========  ===========================================

The tile at 128 channels is about 76% above the estimate. It keeps its function and is neither
padded nor cut. The planned sizes that sign-off holds each level to are ceilings at twice the
requirement's estimates, listed below, because synthesis settings alone move a count by half.

=======  =========  ===============  ==========================
Level    Estimate   Planned ceiling  Synthesized (RVT and LVT)
=======  =========  ===============  ==========================
tile     36,000     72,000           63,490
top      25,000     50,000           18,637
=======  =========  ===============  ==========================

The chosen value is the default of ``CHANNELS`` in ``trs_tile`` and ``trs_top``.
The tile's flops are listed below. They set the scan chain lengths and most of the tile's area.

===============  ========  ======
Group            Per unit  Flops
===============  ========  ======
channels (128)   113       14,464
clusters (16)    43        688
spine entry      160       160
leak prescaler   14        14
drive bank       256       256
receive stage    257       257
total                      15,839
===============  ========  ======

The top holds about 7,000 flops, mostly the schedule (32 x 54 bits), the BIST results
(8 x 138 bits), the stations and the table port.

Floorplan
=========

Tile
----

The tile's area is derived from the cell area of its first placement at 128 channels, with the
growth from placement to routing that the 80-channel tile showed (6,799 to 6,965 um2, 2.4%).
The die's sides are whole numbers of sites, rows and M3 to M7 tracks (multiples of 1.728 um
across and 2.16 um up).

================================================  ==================================
Item                                              Area
================================================  ==================================
synthesized cells                                 9,186 um2
placed cells (scan, port buffers, taps, repair)   10,758 um2
expected after clock tree and routing (x 1.024)   11,020 um2
core at 63% utilization                           17,490 um2
chosen core, 8 sites and 4 rows in from the die   82.08 x 213.84 um (17,552 um2)
chosen die                                        82.944 x 216 um (17,916 um2, 1:2.60)
routed cells (first full pass)                    11,019 um2, 62.8% of the core
================================================  ==================================

The utilization of 63% after routing counts taps and excludes fill. It is low because the tile is
wire-bound by the receive bus. Clusters stack from north to south in channel order, the drive
bank lines the south edge, and the spine entry registers and the clock pin sit at the north
centre. The north-south runs grow to about 190 um: the spine fan-out from the entry to the
southernmost cluster and the run from the northernmost drive registers to the bank. At the first
placement, at SS with scan flops, clock gates, OCV and uncertainty, the worst path was -13.7 ps
(2% of the period) on a channel's own accumulator logic, and the long runs had more than 80 ps
in hand, so no stage was added in the tile and every latency of the pipeline table stands. The
receive pins sit on M4 and M6 between the power straps, with bit i of ``rx_in`` and ``rx_out``
at one height, and the 257 receive registers lie on those straight lines. The pins are placed as
below. Signals use M1 to M6.

=====  =========================================  =====  ======  ========
Edge   Pins                                       Count  Layers  Spacing
=====  =========================================  =====  ======  ========
west   ``rx_in_data``, ``rx_in_valid``            257    M4, M6  0.768 um
east   ``rx_out_data``, ``rx_out_valid``          257    M4, M6  0.768 um
south  ``drv_out``                                256    M3      0.321 um
north  spine inputs, ``over_limit``, scan, clock  179    M3      0.216 um
=====  =========================================  =====  ======  ========

Top
---

The top's size follows from the tile row and the SRAM row, because its 25,000 cells (about
4,000 um2 with the port buffers) need far less than the area left between them. The derivation
is listed below.

========================================  =====================================
Item                                      Size
========================================  =====================================
width                                     5 + 8 x 82.944 + 7 x 9.97 + 5 = 743.4 um
south port-buffer strip                   5 um
tile row                                  216 um
logic and spine band                      33.5 um
SRAM row (upright macros, 16.72 x 84 um)  84 um
north port strip                          5 um
height                                    5 + 216 + 33.5 + 84 + 5 = 343.5 um
========================================  =====================================

The eight tiles sit in one row 5 um above the south edge, 9.97 um apart, just under the
largest channel allowed. A standard-cell strip of 5 um runs between the tile row and the south, west and east
edges. It holds the buffer that sign-off requires at each of the 2,562 ``drv_out``, ``rx_in`` and
``rx_out`` ports, each below or beside the tile pin that it serves. The 2,048 ``drv_out`` ports
lie along the south edge at the spacing of the tile pins above them, about 0.32 um. Tile channels carry no
standard cells, and nothing of the top but power crosses a tile. The spine runs west-east along
the north edge of the tiles with a station at the middle of each half-row, and the table port,
reload engine, sequencer and register file sit in the band above it. Signals use M1 to M7.

In an earlier layout the band kept 29 um when the tile row shrank, and global routing overflowed just above the
tile row, where the tiles' north pins meet the spine, so it is 33.5 um high. The top's rows stop
2.5 um short of every macro for the same reason.

The north band holds the eight SRAMs upright in a centred row, in mirrored pairs whose pin edges
face a shared logic channel with that pair's BIST comparators and read registers. Each macro has
267 signal pins on M4 along its 84 um pin edge, so a channel carries 534 nets. At 12 and 16 um
the channel's tracks overflowed in global routing beside the pins, and it is 20 um wide. A pair
is 2 x 16.72 + 20 = 53.44 um wide, and four pairs with 12 um gaps span 249.8 um, centred over
the middle of the row where the reload engine selects one SRAM. The north ports are placed
outside the SRAM row's span.

SRAM timing
-----------

The macro has only a typical timing view. It is timed at all corners with a 10% derate, and
all figures that rest on it are estimates. Its 50 ps hold time is met by clocking the macro
early (section Clocks), so its inputs need no more than a few hold cells. Its clock-to-output
of 218 ps (240 ps derated) is followed by a read register in the pin channel, which the advance
leaves with about 300 ps of slack at SS.

Port and partition budgets
==========================

Top ports
---------

The top's port budgets are the outside share of the period, counted from the mean clock arrival
at the top's registers. The time left inside is the period less the budget and the setup
uncertainty, as listed below.

=========================  ======  ========  ===============================================
Ports                      Budget  Inside    Inside path
=========================  ======  ========  ===============================================
``rx_in_*``                270 ps  376.7 ps  port buffer, strip wire, tile 0 to its register
``rx_out_*``               270 ps  376.7 ps  tile 7 register to pin, strip wire, buffer
``drv_out``                300 ps  346.7 ps  bank register, pair gate, strip wire, buffer
``trig_in``, ``ilk_in``    360 ps  286.7 ps  buffer and wire to the input register
``trig_out``, ``ilk_out``  360 ps  286.7 ps  register, ``test_mode`` gate, wire, buffer
``csr_*``                  2.5 ns  2.35 ns   register bridge, ``reg_clk``
``scan_in``, ``scan_out``  3.0 ns  6.98 ns   shift mode, to and from the chain ends
=========================  ======  ========  ===============================================

The paths to ``trig_out`` and ``ilk_out`` cross about 100 um from the sequencer's band to the
north edge, so they need a buffered route within their 286.7 ps.

Tile partitions
---------------

The tile is timed with separate budgets, chosen so that the top's share fits the paths around the
tile. The tile's north inputs are registered at its entry and ``over_limit`` leaves from a
register, so the tile needs little of the period for them, and the top's station clock-to-q and
wire get most of it. The budgets of functional mode are listed below. In shift mode every tile
port has 3.0 ns, which leaves 6.98 ns inside.

==========================  =====================  ===========  =========================================
Tile ports                  Tile budget            Tile inside  Top's share
==========================  =====================  ===========  =========================================
north inputs                input 420 ps           226.7 ps     station clock-to-q and up to about 150 um
                                                                of buffered wire
``over_limit``              output 420 ps          226.7 ps     wire to the tile's collection register
``rx_in_*``                 input 330 ps           316.7 ps     60 ps for the port buffer and wire
                                                                (tile 0), or the neighbour's ``rx_out``
``rx_out_*``                output 330 ps          316.7 ps     60 ps for the wire and port buffer
                                                                (tile 7), or the neighbour's ``rx_in``
``drv_out``                 output 360 ps          286.7 ps     60 ps for the strip wire and port buffer
``scan_in``, ``scan_out``   130 ps                 516.7 ps     the top's scan port budget, also 130 ps
``scan_en``, ``test_mode``  constant in each mode
==========================  =====================  ===========  =========================================

Between two tiles the receive path is 316.7 + 316.7 = 633.4 ps of the 646.7 ps available, which
leaves 13 ps for the 10 um channel wire. The minimum input and output delays at the tile are 0,
so hold is met inside the tile against any top path.

Power grid and IR drop
======================

Power estimate
--------------

Peak load is every channel bursting at full width (W = H = 255) with a reload running, the receive
bus toggling each cycle and 4 mW for each SRAM, read in each cycle. The estimate below shares the
total between tiles and top by cell count. It is replaced by the first power run, which also
records the case W = H = 1, where the drives toggle fastest.

===========================  ============
Load                         Estimate
===========================  ============
eight SRAMs                  32 mW
eight tiles (288,000 cells)  about 0.25 W
top logic (25,000 cells)     about 0.02 W
total                        about 0.3 W
===========================  ============

The total is about 1.6 W/mm2 over the die and about 2.4 W/mm2 over the tiles, 3.9 uA/um2 at
0.63 V.

The power runs of sign-off at TT over the workload's window are listed below, for the closing
layouts of release 2.2, with 4 mW for each SRAM read. The top's figure counts each tile at the
power of the tile's own run. The burst at width 1 draws more than the full-width burst that
defines peak load, because every drive bit then toggles in every cycle. It stays within the 1.25
times peak that the IR limit allows for, and its drop is recorded beside the peak's.

=============================  ===========  ==========
Workload                       One tile     Top
=============================  ===========  ==========
full width, W = H = 255        31.6 mW      331.8 mW
width 1, W = H = 1             36.0 mW      371.1 mW
=============================  ===========  ==========

IR budget
---------

Static drop is linear in load current. The requirement of 3% per rail at 1.25 times peak power is
therefore 2.4% at peak. It is shared out as 1.95% for the top (bumps to tile pins and the top's
own cells) and 0.45% inside a tile, because the drops of the two levels add. The split follows
the first measured drops (top 1.78%, tile 0.32%). The design keeps a tenth of each share in hand
at peak, at 1.76% for the top and 0.41% for a tile, at every one of the eight tile positions, and
the IR-map check holds it there. IR maps are drawn at each position.

Grid
----

Bumps at 50 um pitch, VDD and VSS in a checkerboard, cover the top in 15 columns and 7 rows. Each
bump row and column alternates nets, so one strap under a row or column would touch both. The grid
therefore has a VDD and a VSS strap side by side under each bump column on M9 and under each bump
row on M8, and each bump pad touches only its own net's strap. Sign-off's feed points for a bump
lie on that strap under its pad. The layers are listed below.

=====  ======  ==========  ===========================  ===================================
Level  Layer   Direction   Pitch (VDD and VSS pair)     Role
=====  ======  ==========  ===========================  ===================================
top    M9      vertical    25 um                        under each bump column and halfway
top    M8      horizontal  12.5 um                      under each bump row and between
top    M7      vertical    5.4 um, 2.7 um over tiles    whole die, crosses tile M6 pins
top    M5, M6  both        5.4 um, M6 as the tile's     outside the tiles
top    M1, M2  rails       0.54 um                      top rows
tile   M6      horizontal  6.144 um, 0.288 um wide      supply pins
tile   M5      vertical    2.7 um, 0.12 um wide         feeds the rails
tile   M1, M2  rails       0.54 um                      cell rows
=====  ======  ==========  ===========================  ===================================

The tile's receive pins alternate between M4 and M6 at 0.768 um, and each M6 strap pair is
centred between two M6 pins and repeats every four of them, at 6.144 um. A pair of 0.288 um
straps 0.096 um apart, with its spacing on each side, closes 13 of the 96 M6 tracks in each
6.144 um, so about 86% of the M6 tracks stay free for the receive bus and routing. The top's M6
straps continue the tile's at the same heights across the tile channels, and the top's M7
straps cross the tile's M6 straps every 2.7 um.

The tile's drop at peak is estimated below with the tile's 31 mW (49 mA at 0.63 V) spread evenly
over its core. The resistances are those of the kit's wire model at minimum width, scaled to each
strap's width: 70.4 and 46.2 ohm/um for the M1 and M2 rails in parallel, 19.3 ohm/um for M5 and
11.9 ohm/um for M6. Each line is a uniformly loaded strap of one net, fed at both ends by the
next layer's straps of that net.

=================================  ==============  ==============  ==============
Segment                            Load width      Span            Drop
=================================  ==============  ==============  ==============
M1 and M2 rails between M5 straps  0.54 um         2.7 um          0.04 mV
M5 straps between M6 straps        2.7 um          6.144 um        0.14 mV
M6 straps between M7 straps        6.144 um        2.7 um          0.02 mV
total                                                              0.20 mV (0.03%)
budget                                                             2.8 mV (0.45%)
=================================  ==============  ==============  ==============

Vias and the uneven spread of the load are not counted. Sign-off's analysis of the routed tile
reads about 0.3%, so nearly all of the tile's drop lies in what this estimate leaves out, and the
budget is held by that analysis, not by the estimate.

Scan
====

All flops are scanned except the synchronizer stages listed below. Chains do not mix clocks, and
clock gates take ``scan_en`` on their test enable. The chains are listed below.

=====  ======  =======  ===============================  =============
Level  Chains  Clock    Flops per chain                  Limit
=====  ======  =======  ===============================  =============
tile   8       clk      1,979 or 1,980 (15,839 in all)   at most 2,100
top    7       clk      985 or 986 (first full pass)     none
top    1       reg_clk  87 (first full pass)             none
top    64      clk      tile chains passed to the ports  as the tile
=====  ======  =======  ===============================  =============

Scan port bit ``8t + k`` is chain k of tile t (t from 0 to 7), bits 64 to 70 are the top's clk
chains and bit 71 is its ``reg_clk`` chain. Chains are stitched after placement, so the RTL ties
``scan_out`` to 0. The unscanned stages are listed below.

============================  =====  ==========================================
Synchronizer                  Flops  Reason
============================  =====  ==========================================
``rst_n`` to clk              2      asynchronous reset flops, bypassed in test
``reg_rst_n`` to reg_clk      2      asynchronous reset flops, bypassed in test
``rst_n`` to reg_clk          2      asynchronous reset flops, bypassed in test
request level to clk          2      first stage samples an asynchronous level
acknowledge level to reg_clk  2      first stage samples an asynchronous level
============================  =====  ==========================================

The kit has no scan flop with an asynchronous reset, and a scan mux in a data synchronizer would
add delay to its resolution time. The SRAMs are tested by the BIST.

Verification
============

The testbench drives the top's ports alone and compares the ``drv_out`` pairs, ``trig_out``,
``ilk_out``, the receive bus under traffic and every register read with the reference model
cycle by cycle. The comparison stops while ``rst_n`` is asserted, where the outputs are held
to their reset values instead, and in the few cases that check the pins directly. ``ilk_out`` is
compared in every run but ``reload_fire``, from the case at which the run turns the comparison
on, and again from the release of ``rst_n`` wherever it was compared at the assertion, so that
an over-limit report standing at a reset must not reach ``ilk_out`` after the release. The
testbench's twelve runs make up the sign-off bench. Three more runs are too long for it and are make
targets of their own, listed below.

=======================  ==================================================  =================
Target                   What it checks                                      Cycles
=======================  ==================================================  =================
``longest-firing``       the longest firing, then the imaging swap after     587,267
                         its last pulse
``accumulator-bound``    every channel's accumulator stays at or below       three bench runs
                         65,283
``ilk-count-wrap``       ``ILK_COUNT`` once round from 0xFFFF, its wrap to   131,072 to 262,142
                         0, and a clear quoting the read 65,536 interlocks
                         earlier
=======================  ==================================================  =================

The count run starts from a random two-state state, because the count has no reset and stays
unknown in a four-state run. It first brings the count to 0xFFFF and reads it. One interlock
later the count must read 0, and after 65,535 more a clear quoting the 0 read is stale and has
no effect, while a clear quoting the 0xFFFF read clears the flag, as the interface
specification gives for a count read exactly 65,536 interlocks earlier.

The ``reg_rst_n`` run also places the edge Y, at which the clk side acts on the fall of the
request level, in clk steps across the grant of a table write that waits behind a reload. The
write is dropped when Y comes first, executed when the grant comes first, and held and
acknowledged once at B1 in both cases.

Five mutants of sign-off's draw cannot be told apart from the design at the ports, because
what they change never reaches an output. The accumulator never passes 65,283, so its
saturation at 0xFFFF never acts. An SRAM wrapper's write-data register that loads in every
cycle of a BIST run still holds the same word at every write, since the macro stores it only
on write cycles, at which it loads in both. The table port's read register that loads in every
cycle still holds the same word in the one cycle in which the register bridge takes it. A
channel's period counter with bit 5 inverted where the register feeds its own hold flips that
bit in every cycle that holds it, and is read only an even number of cycles after each load or
decrement, so every read is true. The same bit stuck at 1 on the hold used outside a pulse is
never read, since a pulse always starts by loading the counter. The run record of the mutant
survivors gives the reasons line by line, and ``make mutant-proofs`` proves the two counter
mutants equal to the design at the channel's outputs.

Four mutants of the tile's draw are equivalent in the same way: the period counter's bit 5
inverted on its hold, the accumulator's saturation and its full flag, and a cluster's firing
count loaded without its strobe, which a reset alone can cause while the channels are in reset
themselves. Three more, a channel that starts on its delay flag without the WAIT state and the
active-entry clock gate on an inverted clock, are caught by the ``reset_clk`` run. The tile's
run record of its survivors gives the reasons, and ``make mutant-proofs`` holds the proofs.

Sign-off naming
===============

The names and figures used by sign-off are listed below.

==================  ====================================================================
Item                Value
==================  ====================================================================
levels              ``trs_tile``, ``trs_top``
modes               ``func``, ``shift``
clocks, resets      ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
corners             ASAP7 SS, TT and FF, OCV 5%, 10% on the typical-only SRAM view
threshold voltages  LVT and RVT free, SLVT at most 25% of cells at each level
routing layers      tile M1 to M6, top M1 to M7 with M8 and M9 for power only
IR limit            tile 0.45%, top 1.95%
throughput figures  ``FIGURE reload_words W`` (words written to shadow entries by one
                    reload) and ``FIGURE reload_cycles C`` (cycles from its first to its
                    last shadow write, inclusive), goal W / C >= 1.0
latency figures     ``FIGURE fire_latency`` (strobe to channel load, 4, the same at the
                    ``drv_out`` pins of the first and last element of every tile) and
                    ``FIGURE cutoff_latency`` (crossing to ``drv_out`` idle, 3)
==================  ====================================================================

Design status
=============

The RTL of this design (releases 2.1 and 2.2) is frozen at commit ``a0fcaa0``. A later change of the RTL
needs a reason from a report, a review or a failing test, and is recorded with it in the run
records. Releases 1.0, 1.1 and 2.0 keep their own frozen RTL in their commits. The design review
of the plan and its status are kept in the design review table.
