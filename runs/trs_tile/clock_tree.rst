=================================
Tile clock tree and hold repair
=================================

The first tree of the tile was built by the platform's settings alone. It
took RVT buffers and reached 275 to 291 ps of insertion at the slow corner,
against the 250 ps that the top plans to clock each tile pin early by. Hold
repair behind it padded 634 endpoints with 1,494 buffers, and the repair
after global routing added 558 more, 2,052 in all (170 um2).

The hold cells were traced to the pin that each string of them ends on:

====================================  =========  =========
Hold cells end on                     Endpoints  Cells
====================================  =========  =========
D, behind a north or receive input    404        957
SI, from the previous flop's QN       488        488
SI, behind a scan_in port             8          39
====================================  =========  =========

Most of the repair was therefore at the input ports, whose budgets start
at the mean clock arrival with a minimum delay of 0. With 5% derates on
both the reference and the capture branch, each such input needed two or
three of the smallest buffers at the fast corner. The scan links that
failed were mostly those between flops on different leaves of the tree,
since the chains had been ordered by location before the tree existed.

Three changes followed. The tree now takes LVT buffers only, leaves of at
most 32 pins within 24 um and a skew bound of 20 ps, and the 48 clock gates
become the LVT x4 cell of their family. After the tree, every chain takes
the flops of one leaf together, at the point where it first meets that
leaf, which leaves 260 links between leaves in the 8 chains. Hold repair
may use the hold cells (HB1 to HB4), which the platform's pattern for weak
cells bars, behind the tree and after global routing.

Two further tries were dropped. Ordering the flops of a leaf from the
farthest to the nearest did not change the count and lengthened the
routing by 7,000 um. Repairing behind the tree on global routes instead of
placement estimates gave 1,394 hold cells instead of 1,242, because most
scan links meet hold within a few ps of the margin of 6 ps on either
estimate.

The figures before and after, from the flow's logs at the slow corner
unless marked:

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Insertion at the tree, ps              275 to 291      238 to 256
Skew at the tree, ps                   15.8            18.0
Clock buffers                          459 (RVT)       477 (LVT)
Hold cells behind the tree             1,494           524
Hold cells after global routing        558             718
Hold cells in all, um2                 2,052, 170      1,242, 80
Overflow, first routes, tracks         224             329
Overflow after global routing, tracks  0               0
WNS after global routing, ps           +10.5           +8.4
Utilization after global routing       62.2%           61.4%
=====================================  ==============  ==============

The routed layout then reached the sign-off figures below (extracted, 5%
derates).

========================================  ==========
Figure                                    Value
========================================  ==========
Setup slack, SS / TT / FF, ps             +12.3 / +85.5 / +121.7
Hold slack, SS / TT / FF, ps              +34.4 / +20.0 / +7.8
Mean clock arrival at port registers, ps  227 / 173 / 143 (SS / TT / FF)
Port register skew, ps                    9.9 (window 33.3)
Clock pin slew at TT, ps                  30.3 (limit 60)
Router violations                         0
========================================  ==========

Not checked here: the hold of the tile inside the top in flat timing, for
which the tile keeps its 6 ps margin.
