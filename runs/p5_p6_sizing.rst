..
   ===========================================================================
   p5_p6_sizing.rst -- record of placement runs P5 and P6
   ===========================================================================

=======================================
Run Record P5 and P6: SAD Array Sizing
=======================================

1 Decision
==========

The SAD element count is chosen as the one of 12, 16 and 20 whose placed
design comes nearest 50,000 cells. P5 placed the design at 16 elements and
P6 the same commit at 12 elements. Both met timing at placement. The counts
and cycles are given in the following table.

==========================  ===========  ===========
Figure                      P5 (16)      P6 (12)
==========================  ===========  ===========
Placed cells, taps aside    68,047       63,490
Scan flip-flops             16,115       15,267
Clock gates                 202          185
Cell area (um2)             11,152.4     10,408.1
Worst setup slack (ps)      +0.4         +9.7
Workload cycles per block   132          190
Scaled to 16 elements       132          142.5
==========================  ===========  ===========

The requirement of 160 cycles a block at 16 elements scales to 213 at 12, so
both counts meet it, and 12 is nearer the planned size. ``SAD_ELEMENTS`` is
therefore 12. 20 elements were not placed, because they add cells.

2 What stays open
=================

The placed design is 27% over the planned 50,000 cells even at 12 elements.
By unit, the fetch (about 14,300 cells against 5,000) and the projector
(about 17,000 against 6,500) carry most of the excess. The projector's
source buffer alone holds 4,896 flip-flops to hide the read latency, and the
fetch keeps a 64-entry burst tag queue and an 8-word current-block queue
without which the block takes 143 to 258 cycles instead of 130. Moving the
projector's source lines into the window banks, which are idle during a
field job, would remove most of its buffer. That is a change of the
architecture and is not made.
