..
   ===========================================================================
   r6_layout.rst -- record of run R6, layout of the mended RTL
   ===========================================================================

==========================================
Run R6: layout of the mended RTL (not ended)
==========================================

1 Starting point
================

The RTL changed after release 1.1 (commits 882e76c, 79bbfd5 and b1a839d):
job starts need the register file's command level, strobes wait through the
mask after a core reset, stops keep the motion counters, the count and
signature are read from settled copies, frames outside the ranges end
without a read left behind, and at 20 SAD elements window bursts go first.
R6 builds that RTL with the flow of release 1.1 and the ECO stage of run E7,
from ``make gds NUM_CORES=8`` in a fresh clone of b1a839d with an empty
build folder. A first start from 79bbfd5 was stopped during global routing,
because the bench's new frame size checks found reads outstanding after
one-block and empty frames, which b1a839d mends.

2 Stages
========

The stages ran on eight threads, with bench and mutant runs beside them
during placement, routing and the first ECO attempt.

===========  ========  =================================================
Stage        Time (s)  Result
===========  ========  =================================================
synth        96        --
floorplan    16        --
power        80        --
place        452       --
cts          721       setup -11.9 ps SS, hold +7.5 SS / +3.2 FF
grt          1,132     0 antenna violations; clk spread 50.4 ps SS, 33.5 FF
route        4,002     0 violations
eco pass 1   5,084     see section 3
===========  ========  =================================================

3 ECO stage
===========

The first pass found 252 misses on the extracted routed design: setup
-26.4 ps at SS, hold -12.6 ps at SS and -10.8 ps at FF, and 68 slew pins at
SS and 122 at FF. It inserted 38 buffers for slew, resized 20 cells and
inserted 2 buffers for setup, and inserted 360 hold buffers. Of the 667 new,
reshaped or moved cells, 196 moved off clock wires. The held route of 1,331
touched and 46 wireless nets, with 1,116 held nets on the new pins freed,
ended its first attempt (five iterations) with 121 violations, so 852 more
held nets were freed. The second attempt routed 3,345 nets against 73,140
held ones in 2,442 s and ended with 0 violations, and its wires were copied
back.

====================  ===============  ===============
Extracted             Before pass 1    After pass 1
====================  ===============  ===============
Setup SS (WNS / TNS)  -26.4 / -74.6    -7.4 / -21.4
Hold SS / FF          -12.6 / -10.8    +7.6 / +5.6
Slew pins SS / FF     68 / 122         0 / 0
====================  ===============  ===============

Six setup misses remained (two of them new), on the AXI4 write control gate
enable, three crossbar lane registers and two bank write data registers,
and the second pass started 5,100 s into the stage. Its first held-route
attempt (279 nets) ended with 8 violations and its second with violations
against the held clock nets of ``u_axi_read.data_clk``, which stay held, so
a third attempt was running. The pass had not ended when this record was
written, so the final stage, the GDS, the sign-off run and
the own checks of the final database have not been run on R6.

4 Core clock skew
=================

The core skew of the specification, section 2, was measured on R6's routed
database with the extraction of its ECO stage, by the measurement of
``scripts/check_final.py`` with the clashing nets renamed as the ECO stage
renames them before extraction. The clock tree cells and wires are held
through the ECO stage, so the final database should differ only by clock
cell flavours, of which the first pass changed none.

=======  ======  ===========  ==========  ==========
Corner   Sinks   SRAM pins    Early (ps)  Late (ps)
=======  ======  ===========  ==========  ==========
SS       15,479  18           51.6        58.2
FF       15,479  18           39.0        43.5
=======  ======  ===========  ==========  ==========

The hand-off view script, run on the same database without the renaming,
gave 96.9 ps for its register rows at SS and 59.7 ps for its skew sink
rows. The register rows list the one lockup latch on ``clk`` by the falling
edge that opens it. That edge reaches the latch 66 ps after the rising edge
(1,038.1 less 420.9 ps against 551.4 ps late), 39 ps after the latest
flip-flop, and alone makes the 97 ps. R5's register rows (98 ps late, 92 ps
early) are the same case. Reading the parasitics again after the
constraints changed no arrival on this database. The sign-off clock skew
figure of R5 (95.2 ps) is not reconciled here: the sign-off command does
not document which pins and edges it counts, and no sign-off run was made
on R6 to read its script.

The parasitics check of the measurement was seen to fail: on the tree
database of this RTL read without parasitics it stopped with 3,443 clock
net drivers unannotated.
