=================================
Memory BIST on the final netlist
=================================

The memory BIST was simulated on the gate netlists of both levels, to show
that it names the failing macro, data bit, first word and stuck value of
each injected fault after layout. Every run passed.

The check is ``make bist-netlist``. It writes the netlists of the top and
the tile from the latest layout databases and simulates them with the
kit's cell models, without timing, and with the project's own model of
``fakeram_256x128``. The figures below come from the first release run of 2.0,
``make signoff`` in a clean clone of ``5ccb69d``, which ran the check on the
netlists written from that run's routed databases. The release run of
``fe193a1`` gave the same reports in every run (record Third release run
of 2.0, section 5). The written netlists
hold the cells listed below, taps, fill and decap left aside.

========  =======================  ==========  ===========  ======
Netlist   Cells                    Scan flops  Clock gates  SRAMs
========  =======================  ==========  ===========  ======
tile      69,079                   15,535      72
top       30,120 and 8 tiles       6,987       72           8
========  =======================  ==========  ===========  ======

Each run starts from an unknown state. Both resets are held for 40 ns with
the clocks running, and ``scan_en`` and ``test_mode`` stay at 0. The
testbench then reads ``STATUS`` and all six result words of every macro
through the register port and requires each to be known and 0, which shows
that reset clears the status, the fail maps and the first-fail valid bits.
It injects the run's faults, writes ``CMD.BIST_START``, checks that
``BIST_BUSY`` is set, polls ``STATUS`` until it falls, and reads everything
again. The expected words follow from the order of March C-, so a stuck-at-1
cell is reported as the first fail ahead of a stuck-at-0 cell at a lower
word. Any difference, any X or Z in a word read, a missing acknowledge or
a run that does not end fails the run.

1 Results
---------

The table gives each run with its injected faults and what the BIST
reported. Time is the wall time of one simulation at four threads,
compilation included, beside the top's sign-off. Over the eight runs
every macro holds at least one fault, both stuck values occur, and the
data bits include both ends of the word (0 and 127) and its middle (64).

============  ==========================  ==================================  ======  ======
Run           Injected (macro, word,      Reported (macro, map bits, first    Result  Time
              bit, stuck-at)              word, expected value)
============  ==========================  ==================================  ======  ======
fault_free    none                        none, every map empty,              PASS    4.9 s
                                          ``BIST_FAIL`` low
stuck_at_0    2, 141, 77, 0               2, bit 77, word 141, 1              PASS    3.7 s
stuck_at_1    5, 58, 19, 1                5, bit 19, word 58, 0               PASS    4.8 s
data_bit_0    7, 0, 0, 1                  7, bit 0, word 0, 0                 PASS    4.3 s
data_bit_127  0, 255, 127, 0              0, bit 127, word 255, 1             PASS    3.9 s
middle_bit    3, 77, 64, 1                3, bit 64, word 77, 0               PASS    4.0 s
two_macros    1, 200, 96, 0               1, bit 96, word 200, 1              PASS    4.6 s
              6, 3, 31, 1                 6, bit 31, word 3, 0
two_bits      4, 12, 94, 0                4, bits 33 and 94, word 170, 0      PASS    4.4 s
              4, 170, 33, 1
============  ==========================  ==================================  ======  ======

The whole target took 36 s, netlist writing included. The check prints
these lines for each run.

.. code-block:: text

   PASS  bist_netlist middle_bit       4.0 s
           BIST injected: macro 3 word 77 bit 64 stuck-at-1;
           BIST reported: macro 3 bits 64 first word 77 expected 0;
   PASS  bist_netlist: every injected fault located, 8 runs

The location follows the reference on detecting and locating faults: a
run that only detects would stop at the first mismatch, while the fail map
and the first-fail word keep enough of the responses to tell each single
stuck-at cell from every other (Popkov, "Check and diagnostic tests for
conjunctors, disjunctors and inverters", sections 1 to 3; Yablonsky, "Some
questions of reliability and control of control systems", section III).
The specification, section Memory BIST, derives the rule.

2 Bad input
-----------

``tests/cases/bist_netlist/told_elsewhere.args`` tells the testbench that
the fault of ``stuck_at_1`` is at bit 20, while it is injected at bit 19.
On the synthesized netlists the check then fails as below.

.. code-block:: text

   FAIL  bist_netlist stuck_at_1       4.5 s
           ERROR 4641.3 ns: macro 5 result word 0 is 00080000 after the run, expected 00100000

3 Not covered
-------------

The runs have no delays, so they show the function of the netlist and not
its timing. The macro is the project's behavioural model, and only single
cells stuck at 0 or 1 are injected. Coupling, transition and address
faults, faults in the BIST logic itself and the refusal of a start are not
run here. Only the reset from an unknown state is run, not a random start.
