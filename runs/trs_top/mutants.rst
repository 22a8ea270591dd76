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
28      all      ``trs_channel.sv:114``, ``periods_left[5]`` stuck at 1 on   survives
                 the hold path of ``if (half_end)``                          a new burst
91      control  ``trs_channel.sv:107``, ``periods_left[5]`` inverted at     survives
                 the register output                                         a new burst
94      control  ``trs_table_port.sv:75``, ``stage_q[3]`` stuck at 1 as the  equivalent
                 load condition of ``access_rdata_q``
======  =======  ==========================================================  ==============

1 Period counter bit
--------------------

Mutants 28 and 91 change bit 5 of a channel's period counter (elements 860
and 604). The workload run ends with imaging bursts of 1 and 513 periods,
meant to catch any bit of the counter stuck at either value. They had a
half-period of 1, at which every cycle ends a half, so the counter is
loaded or decremented in every cycle and the hold path of
``if (half_end)`` (line 114) never carries it. A bit forced on that path
alone, as in mutant 28, could not be seen there.

The one-period burst now has a half-period of 2, so each half holds the
counter for one cycle. The burst is 4 cycles long instead of 2, and the
run's length does not change. A simulation of the channel alone, with the
output of bit 5 inverted as in mutant 91, gives the burst below: the
counter reads 32 instead of 0, and the element keeps driving past the
fourth cycle.

.. code-block:: text

   cycle  drive  drive (mutant)  counter  counter (mutant)
   1      01     01              0        32
   4      10     10              0        32
   5      00     01              1023     63
   9      00     01              1023     30

Both mutants still pass the workload run in sign-off's mutant build. Its
binary, run again with ``+signoff_mutant=28`` and ``+signoff_mutant=91``,
passes the new burst, and also the run with ``+workload_width=1``, whose
510-period bursts the inverted bit should cut 32 periods short. The
mutated netlist carries the inversion on the counter that feeds element
604's drive register and ``drv_out[1209:1208]``, and other mutants of the
same build are caught (17 by the workload run on element 723, 93 by the
register run). Why these two change nothing at the pins was not found,
and both are still counted as survivors.

The new burst was seen to fail on a bad input. The bench was built once
more from the RTL with the output of bit 5 inverted in every channel, and
its workload run failed in the tail burst, 13 edges after the strobe:

.. code-block:: text

   ERROR 91160.394 ns edge 23334: element 1 (tile 0) drv_out 01, expected 00, acc 4084 cut 0, last strobe 23321

The workload's own bursts of 2 periods do not show this mutant, because
the counter loads 1, reads 33, and its first decrement stores 32, which
reads 0 again. Only a one-period burst loads a count that never reads 0 in
time.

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

The scores of the first full pass are listed below. A caught mutant is one
that made a run fail or hang.

=====  ======================  ======================
Level  All                     Control
=====  ======================  ======================
top    27 of 30 (90%)          18 of 20 (90%)
tile   26 of 30 (86.7%)        17 of 20 (85%)
=====  ======================  ======================

The mutants run at the end, ``signoff run signoff/trs_top.toml --only
lock,design,bench,mutants -j 4``, gave no score. The new sweep of the
``reg_rst_n`` run placed Y from F + 10 down to F - 3 only, one step short
of its window, so that run failed with no mutant on and the check stopped:

.. code-block:: text

   ERROR 11836.300 ns edge 17622: grant sweep never placed Y at F - 4
   ERROR mutants      0 of 1 items passed, 1132 s

The sweep was moved by six clk steps and the bench passed again, but the
mutants run was not repeated in the time, and the tile's was not run. The
three equivalent mutants and the two on the period counter stay survivors,
so the top's scores are expected to stay at 90% and 90% until the cause of
section 1 is found.
