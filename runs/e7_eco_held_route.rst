..
   ===========================================================================
   e7_eco_held_route.rst -- record of run E7: the ECO stage's held route
   ===========================================================================

==========================================================
Run E7: touched nets routed with every other net held
==========================================================

1 Starting point
================

Run E6 had routed the ECO pass's touched nets in a scratch session with
every other routed net held as a special net, and was stopped in its first
attempt at 50 violations (record of run E6). The machine had been replaced
since, so R5's routed database was rebuilt once more from the files of
commit c9b3710 in a build folder of its own (synthesis to detailed route
at eight threads, detailed route 3,493 s, 14.3 GB). Every start below ran
the ECO stage on that database at eight threads, and its repair pass
matched E1 and E6: 33 misses at the start, 420 cells added, 8 moved or
reshaped, 850 nets touched, no clock net touched, 3,240 clock-tree cells and
70,680 unchanged cells held in legalization.

The held route is run E6's, now ``flow/eco_route.tcl`` and
``flow/eco_wires.tcl``, called from the ECO stage (``flow/eco.tcl``): it
reads the pass's DEF, removes the wires of the nets to
route, turns the 74,410 other routed nets into special nets (1,407,548
shapes, 26 s), routes globally and in detail, and writes its database; the
stage copies the routed nets' wires back. An attempt that ends with
violations frees the held signal nets named in them, and those within
0.3 um of them, for the next attempt; clock nets are never freed.

2 First start: one long attempt
===============================

The first start let the attempt run to iteration 15. The router's
violations by iteration were 2,607, 432, 307, 116, 69, 64, 64, 59 and 52.
Iterations 0 and 1 took about four minutes each and the next six under one
minute each, but the eighth (the first stubborn-tiles iteration) took
12 minutes 34 seconds and 34.9 GB by the router's count (39.4 GB in use on
the machine)::

    [INFO DRT-0267] cpu time = 01:32:54, elapsed time = 00:12:34, memory = 34101.35 (MB), peak = 34930.50 (MB)

That is the peak that run E6 had seen. The start was stopped in iteration
9, since more iterations did not clear violations against held shapes.

3 Second start: short attempts
==============================

The second start ended each attempt after five iterations (the fifth and
last after twelve). Its first attempt took 1,342 s of detailed route
(pin access of the whole die about ten minutes of it) and ended with 64
violations: 52 shorts, 6 metal-spacing, 4 end-of-line keep-out, 1
end-of-line spacing and 1 cut-spacing marker. Reading each against the
pass's DEF (which net is routed, which held, and which cell's pin lies at
the marker) gave:

================================================  =====
Violation                                         Count
================================================  =====
routed net against a held signal net              44
routed net against a held clock net               12
routed net against a supply net                   3
held signal net against a held signal net          2
held signal net against a supply net               3
================================================  =====

50 of the 59 markers on a routed net lay at the output pin of a new repair
buffer, for example::

    Short M2 (105.1510,60.4260) clock net clknet_4_15_0_u_motion.u_fetch.g_queue\[0\].entry_clk
      against net12719 at hold12719/Y (BUFx2_ASAP7_75t_R, a new hold buffer)

Legalization puts a new buffer into free sites, and the M2 wires of other
nets run across those sites. An access via from the buffer's M1 pin can
only land on an M2 track, and where every track over the pin carries a
held wire the router has no legal way off the pin. The router of the
stage's own session moves such wires (eight clock nets in run E1); held,
they cannot move. Freeing the held signal nets in the violations clears the
first kind, but a held clock net is never freed.

Two changes followed, both in ``flow/eco.tcl``:

- After legalization, each of the pass's own cells (new, reshaped or moved;
  428 here) whose signal pins lie under a clock net's M1 or M2 wire or via
  moves to the nearest free site, within 10 um and two rows, where none do.
  An unchanged cell never moves. The legalizer is then run with every cell
  held, so that the filler placement sees the moves; without that run the
  fillers overlapped the moved cells and ``check_placement`` stopped the
  stage (DPL-0033, in a start that ended there).
- The held signal nets whose M1 or M2 wires or vias lie on those cells'
  pins are freed from the first attempt, and routed with the touched nets.

4 Third start: clock wires cleared, pin wires freed
===================================================

The third start found 122 of the 428 cells with a pin under a clock wire
and moved 110 of them (the other 12, mostly larger wire buffers, found no
such site within reach and stayed), and freed 771 held nets on the cells'
pins::

    ECO pass 1: 122 new or reshaped cells with pins under clock wires, 110 moved
    ECO pass 1: 771 held nets with wires on the pins of 428 new, reshaped or moved cells freed
    ECO pass 1, held route attempt 1: 1621 nets routed, 73639 nets held, 1345403 shapes, 1762 s, routed
    ECO pass 1, held route attempt 1: 11 violations

The 11 left were 9 end-of-line keep-out markers on M2, one M3 short and
one M5 spacing marker between VSS and a held net, none against a clock
net. The second attempt freed the 4 held nets that they named and 149 more
within 0.3 um, routed 1,774 nets and, ended after five iterations like the
first, went 8,572, 1,701, 211, 85 and 26 violations: still falling when it
ended, and it freed 249 more nets. The start was stopped there, and the
attempts after the first now run to iteration 20.

A fourth start with that schedule repeated the first attempt to the digit
(11 violations, the same 153 nets freed), and its second attempt routed
clean at iteration 8 (violations 8,572, 1,701, 1,152, 211, 85, 26, 26, 3, 3,
0). The stage then stopped on its own check::

    Error: eco.tcl, 947 ECO pass 1 left unrouted nets

The repair had taken some nets apart and made them again with the same
pins, so they had no wires but were not among the touched nets. The route
in the stage's own session had routed them unseen, and the scratch session
routed them too, but only the listed nets' wires were copied back. The
stage now adds every net of two or more pins without wires to the list (57
here) and names unrouted nets if its check fails.

5 Fifth start: the committed stage
==================================

The fifth start is the ECO stage as committed with this record (eight
threads, 4,015 s, 12.5 GB for the stage's own session)::

    ECO pass 1: 122 new or reshaped cells with pins under clock wires, 110 moved
    ECO pass 1: 850 touched nets routed again
    ECO pass 1: 57 more nets without wires routed
    ECO pass 1: 771 held nets with wires on the pins of 428 new, reshaped or moved cells freed
    ECO pass 1, held route attempt 1: 1678 nets routed, 73639 nets held, 1345403 shapes, 1484 s, routed
    ECO pass 1, held route attempt 1: 11 violations
    ECO pass 1, held route attempt 1: 152 held nets freed: ...
    ECO pass 1, held route attempt 2: 0 violations
    ECO pass 1, held route attempt 2: wires of 1830 nets copied
    ECO pass 1: 0 misses at the end, 0 of them new

``scripts/compare_wires.py`` on R5's rebuilt routed database and this ECO
database, with the pass's touched list (907 nets: the 850 touched and the
57 without wires)::

    Signal nets: 73043 with the same wires, 1363 with changed wires, 915 new
    Clock nets: 3242, 0 with changed wires
    Nets changed outside the touched list: 888
    WIRES CHECK PASS

The 888 changed nets outside the touched list are signal nets that the
held route freed (923 listed in ``eco/freed_1.txt``). The first pass is
compared with E1's in the following table (extracted, the stage's own
timing at SS and FF).

==================================  =================  =================
First ECO pass                      E1                 E7, fifth start
==================================  =================  =================
Misses at the start                 33                 33
Cells added                         420                420
Cells moved off clock wires         --                 110
Nets routed                         850                1,830
Setup SS (ps)                       +18.1              +1.1
Hold SS / FF (ps)                   +14.6 / +4.5       +13.9 / +4.8
Slew and capacitance misses SS, FF  0                  0
Untouched clock nets changed        8                  0
Misses at the end of the pass       0                  0
Stage time (s)                      2,699              4,015
==================================  =================  =================

Setup lost 17 ps against E1; which of the moved cells or rerouted nets
took it was not read. The final stage, the GDS and the sign-off checks were
not run on this database, nor was TT slew.

6 Outcome
=========

The ECO stage on R5's rebuilt database routed only the touched nets (with
the wireless ones and freed signal neighbours), changed the wires of no
clock net, and ended after one pass with nothing failing. It is the
committed ECO stage. Left open: the 17 ps of setup against E1, a stage
longer than E1's by 22 minutes (two pin-access passes of the whole die
in the scratch sessions, about 12 minutes each), and the sign-off checks
on its database.
