..
   ===========================================================================
   r6_layout.rst -- record of run R6, layout of the mended RTL
   ===========================================================================

==========================================================
Run R6: layout of the mended RTL (ECO stage not ended)
==========================================================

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
a third attempt was running when the session ended and stopped the run.

The ECO stage saves its database after each pass, so the stopped stage had
left the first pass's database as its target, newer than its inputs, and
``make`` took the stage as done. The final stage, the GDS and
``make signoff`` were then run on that first-pass database (section 5). The
Makefile of that run took a stage stopped after an intermediate save as
done. Later Makefiles leave a marker for each stage run that has not ended
and redo such a stage.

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

5 Final database and sign-off run on the first pass's database
==============================================================

``make gds NUM_CORES=8`` and then ``make signoff`` with
``SIGNOFF_ARGS=--record`` ran in the same clone (moved to commit fadcac1,
whose stage sources are those of b1a839d) on the first pass's database:
final stage 315 s, GDS 23 s. The sign-off run ended ``SIGNOFF FAIL``: 24
checks passed; ``slack``, ``routing``, ``drc`` and ``lvs`` failed, and the
mutant draw was open (24 of 30, the pending tool row). The recorded figures
of this run were not committed.

==================  ==================================================
Check               Result
==================  ==================================================
slack               setup -7.4 ps at SS in ``func`` on the six endpoints
                    of section 3 (sign-off's figure equals the ECO
                    stage's); hold +5.6 ps at FF
routing             7,325 violations, every one on a net that the held
                    route had routed: 5,732 minimum area, 1,463 corner
                    spacing, 126 end-of-line, 4 spacing, 1 short
drc                 the deck's rules V1.M2.EN.2 (905), M2.S.6 (93),
                    M3.S.6 (176), M4.S.2, M5.S.2, V1.S.3 in the 56
                    sampled windows
lvs                 12,966 shapes of the database missing from the GDS,
                    all empty boxes at the origin; one short between a
                    rerouted and a held net
==================  ==================================================

Two causes were found:

- The held route copied each router patch from ``dbWire getShape`` with
  one argument, which in Tcl gives an empty shape, so every patch of a
  rerouted net became an empty box at the origin. The minimum area and
  enclosure misses and the LVS shapes follow from it. The copy now takes
  the patch's offsets from the wire's own entries, and the ECO stage
  compares every copied wire with the scratch session's, entry by entry
  (1,017,387 entries equal on this run's scratch database; the comparison
  failed on a copy with one patch made the old way).
- The scratch session holds untouched nets as special wires, and the router
  there does not apply corner spacing and end-of-line rules against them.
  In a window of 1 x 1 um around one sign-off marker, the router's own
  check found no violation in the scratch database and one corner spacing
  violation (a rerouted net's M3 wire 18 nm from a held net's, corner to
  corner) once the wires had been copied back with their patches. A new
  route repair stage after the ECO stage runs the detailed router on the
  whole routed design in its own session.

Own checks on this database: core skew 57.2 ps late and 52.2 ps early at
SS, 40.8 ps late at FF (``scripts/check_final.py``, every ``clk`` register
and SRAM clock pin, 15,479 sinks); outline, utilization 63.7% and SLVT
share 0.3% pass; all eight scan chains shift (1,989 or 1,990 flip-flops);
no control output unknown after reset; the hand-off views and their
self-test pass; ``make check-eco-wires`` passes.

The sign-off command's clock skew figure of this run is 94.0 ps. It is
the spread of the latencies that its timing report lists for the 15,461
``clk`` register clock pins (SRAM clock pins are not among them), without
derates: 487.0 ps at the earliest flip-flop to 581.0 ps at the scan lockup
latch, which it lists by the falling edge that opens it. The latest
flip-flop is at 539.9 ps, so the flip-flops alone spread 52.8 ps. R5's
95.2 ps is the same figure of R5; its timing report was not kept, so the
pins at its ends were not read.
