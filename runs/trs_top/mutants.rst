=========================
Mutant survivors of 2.0
=========================

Five mutants of the top's draw survived the first full pass of release 2.0.
Sign-off draws each mutant from the RTL as Yosys reads it, and a mutant is
caught when a bench run fails or hangs. The five are listed below with
their place in the RTL (``rtl/``), as the mutants report of that pass gives
them.

======  =======  ==========================================================  ==============
Number  Draw     Change                                                      Outcome
======  =======  ==========================================================  ==============
10      all      ``trs_table_port.sv:101``, ``sram_we`` stuck at 1 in the    equivalent
                 BIST branch, in the logic of SRAM 4's write-data clock
                 gate enable
26      all      ``trs_channel.sv:165``, ``acc_full`` stuck at 0             equivalent
28      all      ``trs_channel.sv:114``, ``periods_left[5]`` stuck at 1 on   equivalent
                 the hold outside PULSE, tagged ``if (half_end)``
91      control  ``trs_channel.sv:107``, ``periods_left[5]`` inverted at     equivalent
                 the register output
94      control  ``trs_table_port.sv:75``, ``stage_q[3]`` stuck at 1 as the  equivalent
                 load condition of ``access_rdata_q``
======  =======  ==========================================================  ==============

1 Period counter bit
--------------------

Mutants 28 and 91 change bit 5 of the period counter of channel 92 in
tiles 6 and 4 (cluster 11, group 1, lane 0), which drives elements 860 and
604. Both elements take part in the workload's tail. Their entries of
pattern 0 (word 215 and word 151, lane 0) hold delay 3, width 255 and
allowance 255, so each gets the one-period burst and the 513-period burst,
is never cut, and has its ``drv_out`` pair compared with the model in every
cycle. Both mutants are nevertheless equivalent: no input sequence at the
ports tells them from the design.

1.1 Cause
~~~~~~~~~

Sign-off draws its mutants from the RTL as Yosys reads it. There the hold
of ``periods_left`` is a feedback path from the register's output through
the multiplexers of lines 113, 114 and 118 of ``trs_channel.sv``. Mutant 91
inverts bit 5 at that output, so the hold paths carry the inverted bit
too. The mutated netlist of the last whole sign-off shows this for element
604, where ``_064564_`` is the counter, ``_064566_`` is ``polarity``,
``_046664_`` is ``half_end`` and ``_046675_`` is ``state == PULSE``:

.. code-block:: text

   assign _008478_ = _064564_[5] ^ _008544_[91];
   assign _046668_ = ! { _064564_[9:6], _008478_, _064564_[4:0] };
   assign _046679_ = { _064564_[9:6], _008478_, _064564_[4:0] } - 1'h1;
   assign _000278_ = _064566_ ? _046679_ : { _064564_[9:6], _008478_, _064564_[4:0] };
   assign _000281_ = _046664_ ? _000278_ : { _064564_[9:6], _008478_, _064564_[4:0] };
   assign _000283_ = _046675_ ? _000281_ : { _064564_[9:6], _008478_, _064564_[4:0] };

Bit 5 therefore toggles in every cycle in which the counter is neither
loaded nor decremented. An earlier bench, built from the RTL with the
output of bit 5 inverted in every channel, failed the tail burst:

.. code-block:: text

   ERROR 91160.394 ns edge 23334: element 1 (tile 0) drv_out 01, expected 00, acc 4084 cut 0, last strobe 23321

That bench inverted bit 5 for the readers only and kept the stored count
through the hold, as the RTL's implicit hold does. It is a different
circuit from sign-off's mutant, which is why the one failed and the other
passed.

The one-period burst at a half-period of 2 shows the effect. The counter
is loaded with 0 at the start, and the read value is the count with bit 5
inverted on the odd cycles only:

.. code-block:: text

   cycle after start  half_left  polarity  stored  read  firing_end
   1                  1          0         0       32    0
   2                  0          0         32      0     0 (polarity 0)
   3                  1          1         0       32    0
   4                  0          1         32      0     1

Mutant 28 forces bit 5 to 1 on input A of the multiplexer selected by
``state == PULSE`` (line 113), which is the hold outside PULSE. Yosys
gives that multiplexer the source of the ``if (half_end)`` statement of
line 114, the body of its branch, so the report names line 114. The holds
inside PULSE are not changed. For element 860 the netlist reads:

.. code-block:: text

   assign _066165_ = _068629_ == 2'h2;
   assign _008408_ = _068626_[5] | _008544_[28];
   assign _083143_ = _066165_ ? _083138_ : { _068626_[9:6], _008408_, _068626_[4:0] };

1.2 Equivalence
~~~~~~~~~~~~~~~

Both mutants are equivalent for the reasons below. Line numbers are those
of ``trs_channel.sv`` unless another file is named.

- Line 82: ``periods_left`` is read by ``firing_end``, which is 1 only
  with ``half_end`` and ``polarity`` both 1. Line 119 is its only other
  reader.
- Lines 93, 113 and 136: ``firing_end`` and the decrement act only in
  PULSE. Outside PULSE the count is not read.
- Lines 91, 92, 108 and 112: PULSE is entered only through ``start``, and
  at that edge the count is loaded from ``last_period`` with priority over
  every hold. This alone makes mutant 28 equivalent.
- Lines 110, 116 and 80: ``half_left`` is loaded with ``last_position``
  (H - 1) at the start and at every half end, so ``half_end`` is 1 in
  cycles H, 2H, 3H and so on after the start. Lines 109 and 115:
  ``polarity`` is 1 at the half ends 2H, 4H and so on. The count is
  therefore read only in even cycles after the start.
- Under mutant 91 the load and every hold write back the read value, so
  the read value is exact in even cycles and has bit 5 inverted in odd
  ones. The decrement happens in an even cycle, from the exact value, so
  the relation holds through the whole burst.
- ``trs_cluster.sv`` lines 50 and 66 to 68: ``last_position`` changes only
  at the edge at which ``fire_q`` rises, and the channel leaves PULSE at
  the next edge (lines 87 and 88). A new half-period never times a read
  of the burst in progress. ``trs_cluster.sv`` line 64 clears it under
  the ``reset_q`` that sends the channel to IDLE at the same edge
  (line 86).

A proof in ``tests/cases/period_counter_mutants`` checks this. It places
the unchanged channel behind a copy of its cluster's control registers,
binds beside it a second counter built as each mutant's netlist builds
it, and asserts that in every PULSE cycle the second counter gives the
channel's ``firing_end``. The rest of the channel sees the count only
there, so the assertion is enough. The proof runs from the project's root:

.. code-block:: text

   sby --prefix /tmp/period_counter tests/cases/period_counter_mutants/period_counter_mutants.sby

.. code-block:: text

   [/tmp/period_counter_mutant_91] DONE (PASS, rc=0)
   [/tmp/period_counter_reads_only] summary:   failed assertion trs_channel_frame._witness_.check_136 at trs_period_counter_mutant.sv:66.7-66.80 step 3
   [/tmp/period_counter_reads_only] DONE (FAIL, rc=0)
   [/tmp/period_counter_mutant_28] DONE (PASS, rc=0)

Both mutants are proved in a few seconds. The third task inverts bit 5
for the readers only, as the earlier RTL bench did, and must fail, which
it does at step 3. Sign-off itself did not try to prove its survivors on
this design, and its report says so:

.. code-block:: text

   survivors were not tried for differences that no output uses: the design is too large

1.3 Runs
~~~~~~~~

Sign-off's mutant binary of the last whole sign-off was run again with
``+signoff_mutant=28`` and ``+signoff_mutant=91`` for all twelve runs. All
24 runs end in ``BENCH PASS``, as the proof requires. The bench is
unchanged. Its one-period burst at a half-period of 2 still catches a
counter whose reads alone are wrong, as the RTL bench of bit 5 inverted
in every channel showed, so it stays in the workload's tail. The bench
check, run again with ``--only lock,design,bench``, passed 16 of 16 items,
and its twelve runs took 38.3 s against 36.4 s in the whole sign-off.

2 Accumulator saturation
------------------------

Mutant 26 removes the saturation of the on-time accumulator. No input
sequence reaches it, for the reasons below, all in ``trs_channel.sv``.

- Line 171: the accumulator is cleared by reset. It has no other load.
- Line 172: it counts up by one only while the drive register is not
  ``00``.
- Line 167: ``over`` is set once the count exceeds ``allowance`` x 256.
  ``allowance`` has 8 bits, so the limit is at most 65,280.
- Lines 182 and 183: the cut is set at the edge after ``over`` rises, when
  the count is at most 65,282.
- Line 152: with the cut set, the drive register loads ``00`` at the next
  edge, which lets one more on-cycle through, so the count stops at 65,283
  at most.
- Lines 184 and 185: the cut holds until the count has leaked to 0, and
  nothing drives until then.

``acc_full`` (line 165) is therefore 0 in every cycle after reset, and the
mutant changes nothing. The bound of 65,283 is asserted in every channel
by ``make accumulator-bound``, which passes.

3 Table port read register and SRAM write data
----------------------------------------------

Mutant 94 loads the table port's read register in every cycle instead of
only in the cycle after stage 3 of an access. It is equivalent.

- ``trs_table_port.sv`` line 78: the register drives ``access_rdata``,
  which reaches the top as ``table_rdata`` and no other logic.
- ``trs_csr.sv`` lines 158 and 159: it is selected only for a table
  address.
- ``trs_csr_bridge.sv`` lines 186 and 187: the bridge takes the read data
  only in RUN with ``access_done`` high. For a table address that is
  ``stage_q[4]`` (``trs_csr.sv`` line 104, where ``op_q`` stays 0 for a
  table access).
- ``stage_q[4]`` is 1 only in the cycle after ``stage_q[3]`` was 1, so at
  the edge before it both designs loaded the register from the same word
  and lane. The pattern and lane come from the bridge's access registers,
  which load only in IDLE (``trs_csr_bridge.sv`` line 178).

Mutant 10 forces the write enable of SRAM 4 to 1 during a BIST run, but
only where it enables the wrapper's write-data clock gate. It is
equivalent.

- ``trs_sram.sv`` lines 42 to 50: the write-data register then loads the
  BIST data on every cycle of the run instead of on write cycles only.
- Line 34: the macro's write enable ``we_q`` is ``ce && we`` from the
  unchanged enable, and line 61: the write-data register reaches only the
  macro's ``wd_in``.
- ``sim/fakeram_256x128.sv`` lines 81 to 85 (the macro's behaviour): the
  macro stores ``wd_in`` only at an edge where ``ce_in`` and ``we_in`` are
  both 1. In the cycle before such an edge the gate's enable was 1 in both
  designs, so the register holds the same word at every write.
- Outside a BIST run the mutated branch is not selected, and ``scan_en``,
  the gate's test enable, is 0 in function.

4 Scores and runs
-----------------

The scores of the whole sign-off of release 2.0 are listed below. A caught
mutant is one that made a run fail or hang. Sign-off still counts the five
mutants of this record as survivors, because it did not try to prove them
on a design of this size.

=====  ======================  ======================  ========
Level  All                     Control                 Time
=====  ======================  ======================  ========
top    27 of 30 (90%)          18 of 20 (90%)          3,376 s
tile   26 of 30 (86.7%)        17 of 20 (85%)          4,021 s
=====  ======================  ======================  ========

At the tile, sign-off proved one mutant equivalent and drew another in its
place. The bars are 85% of all mutants and 70% of the control mutants, and
both levels meet them. No mutants run was made after the analysis of
section 1, because the bench did not change.
