============================
Longest firing at full size
============================

Review row R3 asks for the longest therapy firing followed by an imaging
firing, with the last therapy pulse ahead of the imaging swap. The sign-off
bench runs this firing scaled to 13,750 cycles. It was run once at full
size on the RTL, and it passed after one fix in the testbench.

The run is ``make longest-firing``, the bench's ``longest`` test with
``+full_size`` in the four-state simulator at four threads. Element 0 has
delay 65,535 and width 255, and the therapy entry has H = 255 and
N = 1,023, so the firing lasts 65,535 + 2 x 255 x 1,023 = 587,265 cycles,
the figure of the specification. The leak ticks every cycle, so no element
is cut. The imaging entry follows at an interval of 587,267 cycles. With
the therapy strobe at edge F the last therapy pulse is on ``drv_out`` after
edge F + 5 + 587,265 and the imaging swap comes at edge F + 587,267 + 4, so
587,267 is the shortest interval with which the pulse comes first. The
bench's model checks every ``drv_out`` pair in every cycle.

1 Cause and fix
---------------

The first run failed. The testbench read the last active edge as soon as it
saw the imaging strobe, which was fine for the scaled firing, whose burst
ends 1,245 cycles earlier. At full size the burst still runs for three
edges after that strobe, so the reading was three edges short.

.. code-block:: text

   ERROR 393866.506 ns edge 591241: last therapy pulse at edge 591190, expected 591193

The testbench now reads it at edge F + 6 of the imaging strobe. The old
burst can show on ``drv_out`` until edge F + 5, and the imaging burst starts
at edge F + 6 at the earliest. The scaled run in both simulators passes as
before.

.. code-block:: text

   longest firing 587265 cycles, interval 587267, imaging swap 1 edges after the last pulse
   BENCH PASS
   PASS  longest_firing: 13 s, log in build/bench/longest_firing/run.log

The table compares the runs. A copy of the testbench with the interval one
cycle shorter was also run, to see the check fail.

=========================  ==========  ==========  ============  ======  ======
Run                        Interval    Last pulse  Imaging swap  Result  Time
=========================  ==========  ==========  ============  ======  ======
first                      587,267     591,190     591,194       FAIL    12 s
after the fix              587,267     591,193     591,194       PASS    13 s
interval one cycle short   587,266     591,193     591,193       FAIL    13 s
=========================  ==========  ==========  ============  ======  ======

The failing line of the short interval was this one.

.. code-block:: text

   ERROR 393866.506 ns edge 591241: imaging swap before the last therapy pulse

2 Not covered
-------------

The run is on the RTL only, in the four-state simulator. It was not run in
Verilator, on a netlist, with cuts, or with a reload of the imaging pattern
held up by a register access.
