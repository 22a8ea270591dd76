==============================
Mutant survivors of the tile
==============================

Seven mutants of the tile's draw survived the last whole sign-off of
release 2.0, which scored 86.7% of all mutants and 85% of the control
mutants. The tile's bench is the top's bench, and the mutated tile stands
in all eight tile positions. The seven are listed below with their place
in the RTL (``rtl/``), as the mutants report of that run gives them, and
with the outcome of this analysis.

======  =======  ==========================================================  ==============
Number  Draw     Change                                                      Outcome
======  =======  ==========================================================  ==============
7       all      ``trs_channel.sv:114``, ``periods_left[5]`` inverted on     equivalent
                 the hold in PULSE between half ends
15      all      ``trs_channel.sv:78``, ``state == WAIT`` stuck at 1 in      caught by
                 ``start`` (channel 32)                                      ``reset_clk``
24      all      ``trs_channel.sv:78``, the same change in channel 45        caught by
                                                                             ``reset_clk``
27      all      ``trs_clock_gate.sv:12``, ``clk`` inverted at pin CLK of    caught by
                 the active-entry clock gate of cluster 0, group 1           ``reset_clk``
90      control  ``trs_channel.sv:172``, ``!acc_full`` stuck at 1            equivalent
97      control  ``trs_cluster.sv:66``, ``fire_strobe`` stuck at 1 as the    equivalent at
                 load condition of ``last_period_q`` in cluster 5            the top
109     control  ``trs_channel.sv:165``, ``acc_full`` stuck at 0             equivalent
======  =======  ==========================================================  ==============

Line numbers below are those of ``trs_channel.sv`` unless another file is
named. Net names are those of the mutated netlist of that run.

1 Zero flag of the delay counter
--------------------------------

Mutants 15 and 24 remove the state term of ``start``, so a channel starts
on its registered zero flag alone. In the netlist, ``_10933_`` is the
state, ``_10925_`` is ``delay_zero`` and ``_06974_`` is ``start``:

.. code-block:: text

   assign _06973_ = _10933_ == 1'h1;
   assign _03672_ = _06973_ | _03821_[15];
   assign _06974_ = _03672_ && _10925_;

The delay counter keeps its own copy of the compare (``_06968_``), so it
still counts in WAIT only.

1.1 Cause
~~~~~~~~~

The flag is loaded at a fire (line 67) and in WAIT (line 70), and has no
reset. A channel leaves WAIT through ``start``, at which the count is 0 and
the flag is loaded with 0. It also leaves WAIT under ``reset``. If the
count is 1 in the first cycle of the cluster's reset, line 70 loads the
flag with 1 at the same edge at which line 86 sends the channel to IDLE.
The flag then stays 1 in IDLE until the next fire. With the mutant, the
channel starts in every cycle of that wait. It stays in IDLE while
``empty_firing`` is 1, which the reset sets. At the next strobe, the
cluster's ``empty_firing_q`` falls one edge before ``fire_q`` rises, and
the channel starts a pulse of the previous active width (lines 89, 91 and
134), one cycle before its fire.

The bench never asserted ``rst_n`` while a channel was in WAIT with its
count at 1.

1.2 Test
~~~~~~~~

The first burst of the ``reset_clk`` run now also loads channels 32 and 45
of tile t with delay 27 + t, width 3 and allowance 255. ``rst_n`` is
asserted 30 edges after the second strobe, and tile 5 (delay 32) has its
count at 1 in the first cycle of its clusters' reset. The firing after the
reset shows the stale flag at ``drv_out``:

.. code-block:: text

   ERROR 5294.800 ns edge 7800: element 672 (tile 5) drv_out 01, expected 00, acc 0 cut 0, last strobe 7795
   ERROR 5294.800 ns edge 7800: element 685 (tile 5) drv_out 01, expected 00, acc 0 cut 0, last strobe 7795

The first line is mutant 15 and the second mutant 24. The delays span
eight cycles, so the check does not depend on the exact edge at which the
reset reaches the clusters.

2 Active-entry clock gate on the inverted clock
-----------------------------------------------

Mutant 27 inverts ``clk`` at the CLK pin of the clock gate that loads the
active entries (width and allowance) of channels 4 to 7:

.. code-block:: text

   assign _03685_ = clk ^ _03821_[27];
   ICGx1_ASAP7_75t_R \g_cluster[0].u_cluster.g_group[1].u_active_gate.u_icg  (
     .CLK(_03685_),

2.1 Cause
~~~~~~~~~

On the inverted clock, the gate's latch is open while ``clk`` is high and
closes at the falling edge. It passes ``fire_q`` of the current cycle, and
the gated clock rises at the falling edge of ``clk`` in the middle of the
fire cycle, not at the rising edge that ends it. The shadow entry changes
only at rising edges, so the same word is loaded. The active entry is
therefore new for the second half of the fire cycle, and every reader of
``width`` or ``allowance`` in that cycle sees the new entry at the edge
that ends it.

Line 167 is such a reader. ``over`` compares the accumulator with the old
allowance in the fire cycle in the design, and with the new one under the
mutant. When the allowance falls across a strobe, with the accumulator
between the two limits, the mutant sets the cut one edge early. A channel
of delay 0 starts in the next cycle, so the design drives it for one cycle
before the cut and the mutant does not. The over-limit report and
``ilk_out`` also rise one edge early.

No run of the bench lowered an allowance across a strobe with the
accumulator between the two limits.

2.2 Test
~~~~~~~~

The ``reset_clk`` run now ends its interlock steps with a step of its own.
Channels 4 to 7 of every tile get delay 0 and width 20 in patterns 4 and 5,
with allowance 255 in pattern 4 and 1 in pattern 5. An imaging firing of
pattern 4 (10 cycles at a half-period of 20) drives them in every cycle of
a 400-cycle burst at leak rate 15, and a firing of pattern 5 follows 420
cycles after its strobe. At that swap each accumulator stands at about 400,
above the new limit of 256 and below the old one of 65,280. The step
checks that the model cuts all 32 channels, then asserts ``rst_n``, since
the cut never leaks away. Under the mutant the run fails:

.. code-block:: text

   ERROR 18185.332 ns edge 20088: element 4 (tile 0) drv_out 00, expected 01, acc 401 cut 1, last strobe 20082
   ERROR 18187.996 ns edge 20092: ilk_out 1, expected 0

3 Period counter hold in PULSE
------------------------------

Mutant 7 inverts bit 5 of ``periods_left`` on input A of the multiplexer
that line 114 selects with ``half_end``, which is the hold in PULSE between
half ends. Here ``_10389_`` is the counter, ``_04226_`` is ``half_end``,
``_02741_`` is the branch of line 118 and ``_04238_`` is ``state == PULSE``:

.. code-block:: text

   assign _03662_ = _10389_[5] ^ _03821_[7];
   assign _02743_ = _04226_ ? _02741_ : { _10389_[9:6], _03662_, _10389_[4:0] };
   assign _02746_ = _04238_ ? _02743_ : _10389_;

It is the hold of the top's mutants 28 and 91 in another place, and it is
equivalent for the same reasons.

- Lines 82, 93 and 136: the count is read only through ``firing_end``, in
  PULSE, with ``half_end`` and ``polarity`` both 1.
- Lines 108 and 112: PULSE is entered only through ``start``, which loads
  the count from ``last_period`` with priority over every hold.
- Lines 110, 116 and 80: ``half_end`` is 1 in cycles H, 2H, 3H and so on
  after the start, where H is the half-period. Lines 109 and 115:
  ``polarity`` is 1 at 2H, 4H and so on.
- Under the mutant, bit 5 toggles in each of the H - 1 cycles between two
  half ends, and is held at each half end (line 118 with ``polarity`` 0)
  or decremented (line 119). Between two reads there are 2(H - 1) toggles,
  so the count is exact at every read and at every decrement.
- ``trs_cluster.sv`` lines 66 to 68: H changes only at the edge at which
  ``fire_q`` rises, and the channel leaves PULSE at the next edge, as the
  top's record of mutants 28 and 91 shows.

4 Accumulator saturation
------------------------

Mutants 90 and 109 both remove the saturation of line 172. Mutant 109 ties
the compare to 0 (``_06732_`` is ``acc == 16'hffff`` of its channel), and
mutant 90 ties its inverse to 1:

.. code-block:: text

   assign _03775_ = _06732_ & ~(_03821_[109]);
   assign _06739_ = ! _03775_;

   assign _06897_ = ! _06889_;
   assign _03754_ = _06897_ | _03821_[90];
   assign _06898_ = _06896_ && _03754_;

``acc_full`` has no reader but line 172. The top's record of its mutant 26
shows line by line that the accumulator stops at 65,283 at most, so
``acc_full`` is 0 in every cycle after reset and neither mutant changes
anything. That bound was only simulated (``make accumulator-bound``), so it
is now also proved for one channel with free inputs.

5 Firing count loaded in every cycle
------------------------------------

Mutant 97 loads ``last_period_q`` of cluster 5 from ``fire_cycles`` in every
cycle, not only with the strobe. ``_09659_`` is the tile's ``fire_strobe_q``
and ``_11166_`` the cluster's ``reset_q``:

.. code-block:: text

   assign _03762_ = _09659_ | _03821_[97];
   assign _13410_ = _03762_ ? _07387_ : _11162_;
   assign _13413_ = _11166_ ? 10'h000 : _13410_;

At the tile's own ports the mutant is not equivalent, because ``fire_cycles``
may change there without a strobe. It is equivalent at the top's ports,
for the reasons below.

- Line 112: ``last_period`` is read only at ``start``, and only a start
  that sends the channel to PULSE matters (lines 82 and 93). That needs
  WAIT, which is entered at the edge after ``fire_q`` (line 88) and left
  under ``reset`` (line 86), with ``reset`` and ``fire`` both 0 at that
  edge.
- ``trs_sequencer.sv`` lines 302 to 317: ``fire_cycles_q`` loads only with
  ``fire``, at the edge at which ``strobe_q`` loads ``fire`` unless
  ``rst_n`` holds it at 0. ``trs_spine.sv`` lines 47 to 75 and
  ``trs_tile.sv`` lines 61 to 79: the station and the tile entry pass the
  count in every cycle and clear the strobe under their resets.
  ``trs_top.sv`` line 165: the sequencer and both stations take their
  resets from one stage, ``unit_rst_n_q``, which each station passes to its
  tiles one edge later, and the tile one edge later again.
- The count therefore reaches the cluster without its strobe only when a
  reset drops the strobe on the way. When the sequencer or a station drops
  it, the count reaches the cluster at the earliest one cycle before the
  cluster's ``reset_q`` rises, so the mutant's register differs only from
  an edge at which the channel is already in reset. The tile entry never
  drops a strobe, because the strobe that it sees left the sequencer under
  the value of ``unit_rst_n_q`` that the tile's ``rst_n_q`` shows in the
  same cycle.
- After a reset, the mutant holds the stale count while the design holds 0.
  Every channel is in IDLE from the reset to the next ``fire_q``, and the
  strobe before it loads the same count in both.

6 Proofs
--------

``tests/cases/tile_mutants`` holds the proofs of sections 3, 4 and 5. The
proof of mutant 7 binds a counter built as the mutant's netlist builds it
beside the unchanged channel, in the channel frame of the top's period
counter proof, and asserts that it gives the channel's ``firing_end`` in
every PULSE cycle. The accumulator proof asserts ``acc`` at most 65,283 in
the same frame, from a reset in the first cycle. The proof of mutant 97
copies the strobe, count and reset registers of the sequencer, the
stations, the tile entry and the cluster, with the fire request and its
count free, and asserts that the mutant's register equals the design's in
every cycle in which a channel can start. Each has a variant that must
fail: the hold toggled at the half end of polarity 0 instead, the bound
without the reset at power-up, and a count that is free at the tile's
port. The proofs run from the project's root:

.. code-block:: text

   sby -j 1 --prefix /tmp/tile_mutants tests/cases/tile_mutants/tile_mutants.sby

.. code-block:: text

   [/tmp/tile_mutants_mutant_7] DONE (PASS, rc=0)
   [/tmp/tile_mutants_accumulator_limit] DONE (PASS, rc=0)
   [/tmp/tile_mutants_mutant_97] DONE (PASS, rc=0)
   [/tmp/tile_mutants_hold_at_half_end] summary:   failed assertion trs_channel_frame._witness_.check_138 at trs_period_hold_mutant.sv:61.7-61.75 step 3
   [/tmp/tile_mutants_hold_at_half_end] DONE (FAIL, rc=0)
   [/tmp/tile_mutants_no_power_up_reset] summary:   failed assertion trs_channel_frame._witness_.check_122 at trs_accumulator_limit.sv:31.7-31.33 step 2
   [/tmp/tile_mutants_no_power_up_reset] DONE (FAIL, rc=0)
   [/tmp/tile_mutants_tile_ports] summary:   failed assertion trs_fire_path_frame._witness_.check_43 at trs_fire_path_frame.sv:142.7-142.54 step 11
   [/tmp/tile_mutants_tile_ports] DONE (FAIL, rc=0)

All six tasks end in about two seconds each, the three proofs with PASS
and the three variants with FAIL, as the tasks expect. The failing variant
of mutant 97 shows why the tile cannot prove this mutant alone: its own
ports let the count change without a strobe.

7 Runs
------

The bench was built again with the new ``reset_clk`` run against the
mutated netlist of the last whole sign-off, and run with
``+signoff_mutant=N`` as sign-off runs it. Mutants 15, 24 and 27 fail
``reset_clk`` with the lines of sections 1 and 2, and the run passes with no
mutant selected. Mutants 7, 90, 97 and 109 pass all twelve runs, 48 in
all, as their equivalence requires.

The bench check was run with ``--only lock,design,bench`` at both levels
and passed, 16 of 16 items at the top and 15 of 15 at the tile. The twelve
runs' times, summed, are listed below against those of the last whole
sign-off. The new steps add about 7 us of simulated time to ``reset_clk``,
most of it in table loads at the 5 ns load clock, which costs no measurable
wall time.

=====  ==================  ==================  ======================
Level  Twelve runs before  Twelve runs after   ``reset_clk`` before,
                                               after
=====  ==================  ==================  ======================
top    36.6 s              36.6 s              3.55 s, 3.52 s
tile   39.7 s              38.5 s              3.87 s, 3.79 s
=====  ==================  ==================  ======================

Sign-off's mutants check was not run again, since a whole run of it takes
about 67 minutes at the tile. With the same draw, 29 of the 30 mutants of
the whole draw and 17 of the 20 control mutants would be caught (96.7% and
85%). Mutants 7, 90, 97 and 109 stay survivors in its count, because it
does not try to prove survivors on a design of this size. The top's draw
was not run against the new bench either.
