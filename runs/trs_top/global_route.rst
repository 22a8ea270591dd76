=====================================
Congestion of the top at global route
=====================================

The first top that reached global routing ended with 245 gcell edges over
the adjusted capacity. Every edge still had free tracks, but the rule is
that detailed routing starts only from a global route without overflow.
The hot spots lay in the band between the tile row and the SRAM row, at the
foot of the SRAM pin channels and around the spine stations. Timing was
read at SS from global routes after the repairs of the step.

The band is 29 um high and carries the SRAM data (eight 128-bit reads and
writes) to the BIST, table port and reload engine, the 128-bit reload word
from each station to its four tiles, and the schedule logic. Horizontal
tracks on M2, M4 and M6 were the ones short. The hold cells of the SRAM
inputs (about four for each of the 1,024 data inputs) stand at the foot of
the pin channels.

The runs below were made one change at a time on top of the one before,
except where a change was taken back.

=====  ==================================================  ========  =========  ==========
Run    Change                                              Overflow  WNS (ps)   TNS (ps)
=====  ==================================================  ========  =========  ==========
1      placement density 0.45, 12 um pin channels          247       -5.8       -12
2      placement density 0.30 (taken back)                 158       -11.5      -3,143
3      every other M6 strap pair (taken back, see below)   281       -6.5       -1,451
4      pin channels 16 um                                  757       -10.5      -13
5      sequencer in a region west of the SRAM row          203       -78.7      -5,946
6      receive nets across the channels left untouched     183       -186.3     -38,059
7      sequencer region above the west station             783
8      two sites of padding on every cell                  625
9      placement density 0.35                              192       -1.1       -1
10     station regions 48 by 14 um                         147       -6.2       -74
11     sequencer region level with the SRAM row            344
12     no sequencer region                                 67        -15.3      -100
13     15% of each layer held back instead of 25%          4         -9.5       -78
=====  ==================================================  ========  =========  ==========

Lowering the density to 0.30 spread the logic, but the clock tree grew by
some 100 ps and timing suffered. The sequencer region cleared the band, but
its cells piled up against whichever edge faced their loads, and in run 6
the region overlapped the west station, whose registers were then clocked
45 ps late. Run 5 showed the router's repair leading receive nets between
two tiles through eleven buffers up in the band, because no cell may stand
in a channel, so these nets are now left as synthesis made them.

.. code-block:: text

   u_tile[6].u_tile/rx_in_data[197] (trs_tile)  925.13  1003.84  -78.71 (VIOLATED)

The last four edges are single tracks in the band with free tracks left,
and detailed routing was started on that result. It ended with no
violation after its fifth pass. The platform holds back a quarter of each
layer for the detailed router and run 13 holds back 15%, so part of its
gain is only that it counts against more tracks. The detailed router's own
count decides.

The thinner M6 grid of run 3 stayed through run 13 and was taken back
after sign-off read 2.10% of static drop on VSS against the limit of 1.8%.
The layouts that followed, with the tile's M6 pitch, a 1 um halo of the
core grid around each tile, split M9 straps and denser M8 pairs, ended
global routing with 4 to 9 edges one track over, all with free tracks, and
detailed routing with no violation.

Not tried: a taller band (a die of about 305 um), which the floorplan
leaves room for.
