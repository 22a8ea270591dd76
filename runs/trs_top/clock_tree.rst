================================================
One clock arrival for registers, SRAMs and tiles
================================================

The top's tree must bring the clock to its own registers, to the eight
SRAM clock pins and, through each tile's own tree, to the tile registers
at one time. The tile's views carry its insertion delay as a clock tree
path (192 to 225 ps at SS and 121 to 150 ps at FF for a sharp edge), and
the tree builder reaches each tile clock pin that much ahead of the
registers. The SRAM clock pins are taken off the clock before the tree is
built and are hung on the register tree after it. The tree is built from
LVT buffers, with wires estimated on M5 and a skew bound of 20 ps.

In the first tree each SRAM pin got a copy of the nearest leaf buffer,
placed at the pin and driven from that leaf's input. The SRAM pins came
30 ps after the registers. A buffer twice the leaf's size beside the leaf
brought six SRAMs level, but two pins whose nearest leaf was 50 um away
then came 34 and 47 ps late, behind the wire. Where the leaf is more than
20 um away the buffer now stands at the pin.

The arrivals below are the mean of early and late at each pin, read with
the flow's extraction of the routed top. The tile registers' arrival is the
pin arrival plus the middle of the tile's insertion.

==================================  ==========  ==========  ==========  ==========
Sinks                               SS mean     SS spread   FF mean     FF spread
==================================  ==========  ==========  ==========  ==========
top registers (6,878)               457.9       25.1        293.7       25.8
SRAM clock pins (8)                 466.7       5.8         304.1       6.9
tile clock pins (8)                 227.8       13.7        149.3       18.0
tile registers (pin + insertion)    436         13.7        285         18.0
==================================  ==========  ==========  ==========  ==========

Sign-off read 461 ps of mean latency at SS, 27 ps of skew among the top's
registers, 14 ps between the port registers and the mean (limit 33 ps) and
32 ps of clock slew at TT (limit 60 ps).

The SRAM table at the placed tree, before and after the change:

==============================  ==============  ==============
Placed tree, SS                 SRAM mean (ps)  SRAM max (ps)
==============================  ==============  ==============
leaf copy at the pin            468.6           481.4
larger buffer beside the leaf   453.6           487.5
buffer at the pin when far      451.7           466.5
registers for comparison        440.6           449.9
==============================  ==============  ==============

The SRAM pins come 9 ps after the registers at SS and 10 ps at FF. The
hold repair at FF, with 10 ps kept beyond the 8 ps uncertainty, put about
3.6 hold cells on each SRAM data input (3,727 in all) for the SRAMs' 50 ps
hold, and also padded the drive and receive outputs (2,495 cells). At the
first routed top these outputs kept 25 ps or more of hold ahead of their
port buffers, so those cells were not needed there, and they cost the
drive outputs some 20 ps of setup at SS. The tile registers end up 22 ps ahead
of the top's at SS and 9 ps at FF, because routing lengthened the top's
branches more than the short ones to the tile pins. The counts and
arrivals moved by up to 15 ps from one layout to the next with the same
settings.

Not checked here: flat timing of the tile's registers against the top's,
which sign-off leaves to the project's flat timing script. That script was
not run for this record.
