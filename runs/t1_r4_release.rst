..
   ===========================================================================
   t1_r4_release.rst -- record of runs T1, T2 and sign-off run R4
   ===========================================================================

====================================================
Runs T1, T2 and R4: slew and clock skew, release 1.1
====================================================

1 Starting point
================

Release 1.0 (sign-off run R3) left 288 pins over the 320 ps slew limit at
SS, 30 at TT and 36 at FF, and a clk sink spread of 105.8 ps at SS against
80 ps. The machine held no build folder from R3, so R3's flow was built
again from the files of commit 1709541, whose flow files are those of
db786ad, on eight threads to the routed database, and that database was
extracted. Its figures below are from that rebuild, before the ECO stage.

Slew misses are split by the driver of their net in
``runs/r3_slew_classes.txt`` (``scripts/slew_classes.tcl``). Every miss at
SS sits on one of 69 nets. The pin roles show that the scan inputs are not
long scan hops of their own: each is one load of a net that a crossbar
register drives to the SAD elements.

=====================  ====  ====  ==========  ======  =========
Driver class           Pins  Nets  Worst (ps)  Fanout  HPWL (um)
=====================  ====  ====  ==========  ======  =========
Crossbar bank word     236   64    413.2       3       58.5
register (SDFHx1)
Repair buffer (BUFx2,  39    5     352.0       2       104.4
BUFx3)
=====================  ====  ====  ==========  ======  =========

The 275 pins are 52 driver outputs, 171 functional inputs and 52 scan
inputs. At FF a single net misses, a BUFx5 repair buffer with 44 loads.
The cause is the drive of the bank word registers. Scan flops are kept out
of mapping and repair (``SDF*`` is a don't-use pattern), so no repair could
size an x1 flop up, and the tree stage judged these nets on placement
estimates, which ran short of the routed wires.

Clock sink arrivals by branch are in ``runs/r3_clock_branches.txt``
(``scripts/clock_branches.tcl``). The following table gives the extremes at
SS.

==========================================  =====  ======  =======  =====  =====
Branch                                      Sinks  Early   Late     Span   Chain
==========================================  =====  ======  =======  =====  =====
``u_fetch.g_write_port[0]`` gate (latest)   71     590.1   596.6    6.5    2
``u_search_ctrl.u_address_gate``            83     579.5   590.3    10.8   1
``u_projector.g_chunk[6]`` gate (earliest)  544    489.2   549.9    60.7   2
``u_min_tree.u_best_gate``                  100    504.7   551.9    47.2   0
``u_min_tree.u_third_gate``                 94     501.3   540.9    39.6   1
All 15,387 sinks                            --     489.2   596.6    107.4  --
==========================================  =====  ======  =======  =====  =====

Arrivals are in ps, span is the spread inside the branch and chain counts
the delay stages between the port and the branch root. Mean late arrival is
545.7 ps. Most branches span under 15 ps, so the spread comes from the
placement of whole branches (chain stages of 35 ps) and from three large
gated subtrees. At FF the same database spread 69.6 ps.

2 Run T1: clock cell flavours at the tree and at global route
=============================================================

A buffer or clock gate of the ASAP7 library comes in R, L and SL flavours
with one footprint and one pin layout, so a flavour swap changes no wire. At
SS an R to L swap took 28 to 35% off a clock buffer's delay and L to SL a
further 12 to 16%, at FF 25% and 9% (BUFx4 to BUFx12 on R3's tree). This
gives a grain of 5 to 15 ps per cell, against the 35 ps of a chain stage.

``flow/skew.tcl`` measures the late arrival of every clk sink at SS and at
FF from the timer's own path of each corner, and swaps clock cells one
flavour faster where every sink below them is late enough to take the gain
without becoming the earliest, or one flavour slower where every sink below
is early enough, higher cells first. The timer measures each pass, and a
pass that widens the spread at either corner is taken back. It runs in the
tree stage after the delay chains, on placement estimates, and in the clock
route step on global-route estimates, ahead of the chain edits.

In the same run the global-route stage repairs slew and capacitance with a
10% margin before setup and hold, with ``SDFHx2`` to ``SDFHx4`` freed for
repair.

=====================================  ============  ===========
Figure                                 R3 rebuilt    T1
=====================================  ============  ===========
Tree, clk spread SS / FF (ps)          91.8 / 47.6   49.6 / 28.9
Tree, flavour changes                  --            154
Tree, cells added                      9,599         9,249
Global route, clk spread SS (ps)       109.2         50.3
Global route, clk spread FF (ps)       --            40.6
Global route, chain buffers removed    2             0
Global route, slew misses SS           203           18
Global route, setup SS (ps)            -14.4         +2.0
Global route, hold FF (ps)             +5.0          +3.7
Cells after global route               74,193        73,924
=====================================  ============  ===========

The spreads at the tree are those that the tree stage measured before
(R3) and after (T1) the flavour step. Slew misses at global route were
counted by ``scripts/slew_classes.tcl`` on global-route estimates with the
fitted layer RC. The slew repair at global route found 86 violations,
resized 60 cells and inserted 80 buffers. T1 was stopped in detailed
routing, because R4 runs the same files from the same placement.

3 Run T2: the ECO stage on R3's routed database
===============================================

The ECO stage now balances the routed tree by flavour on the extracted
parasitics, then repairs slew, capacitance, setup and hold, routes the
design again and extracts it. A swap keeps the extracted parasitics of the
nets (a leaf arrival read 526.2 ps before and after reading the SPEF again).
Nets that the repair makes are estimated from placement, so
``est::set_parasitics_src placement`` follows the SPEF. Global-route
estimates stopped on a net whose restored route missed a pin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_69536_/Y' and net '_30024_' ... found route to 1 pins, expected 2

On R3's routed database the flavour step took the spread from 107.4 to
77.9 ps at SS and from 69.6 to 55.4 ps at FF with 8 swaps, and setup from
+2.5 to -32.4 ps, because the late write port registers end the worst
setup paths. Repair found 212 slew violations and inserted 184 buffers, six
setup buffers and 160 hold buffers. With every unchanged cell locked, the
legalizer found no site for some of them::

    [ERROR DPL-0036] Detailed placement failed.

Since the design is routed again in any case, every cell now moves freely
in legalization, and where the default displacement still leaves cells
without a site (nine crossbar cells here), legalization runs again with up
to 60 um in x and 40 um in y. That placed all 350 new cells and moved 1,830.
T2 was stopped in the first pass of its detailed route, so that R4 had the
machine.

4 Rerouting only the touched nets
=================================

The router's code (``FlexDRWorker::initNet_term_helper``) raises DRT-1231
when none of a pin's access points lies inside the worker's route box. On a
database with wires, iterations 0 to 2 run over every worker of the die and
load every routed net, and a via counts as landing on a pin wherever its
enclosure touches a pin shape of its net. The scan-enable pin of SDFHx1 to
x4 is an M2 bar across the cell, so a via on that bar away from the access
points would be enough to stop a worker. Pin access runs again in full at
every ``detailed_route``, per class of master, orientation and track offset,
and its checks skip other instances, so neither legalized neighbours, fill
nor moved cells change an untouched cell's access points.

An audit of the 96,757 vias that land on pins of R3's routed database found
none away from a stored access point, before and after an ECO. A synthetic
ECO on that database (14 buffers on flop D pins, 11 upsized drivers, 48
nets freed, fill placed before the route) did not stop with DRT-1231: pin
access took 22 minutes and the first pass over the die 14 minutes, and it
left 60 violations after the first pass. It did not touch the scan-enable
tree and was stopped in its second pass, so the cause of K4's stops is not
found. Because pin access and the first pass cover the whole die in any
case, a reroute of the touched nets would save little time. The ECO stage
keeps the full reroute, inside the loop of at most three passes.

5 Sign-off run R4
=================

Sign-off run R4 started ``make signoff`` (with ``SIGNOFF_ARGS=--record``)
in a fresh clone of commit 1cd33ee with an empty build folder. The later
commits change only ``flow/eco.tcl`` and were pulled into the clone before
the ECO stage began, so every stage that ran used the files of 120f54d.
Its tree and global-route stages gave T1's figures to the digit. Detailed
routing took 64 minutes and left no violation.

The extracted routed design, before the ECO stage, is compared with R3's
flow in the following table. The spreads are the ECO stage's own
measurement over the 15,395 ``clk`` sinks, from each corner's paths.

===============================  ===============  ===========
Routed and extracted             R3 flow rebuilt  R4
===============================  ===============  ===========
Setup SS (ps)                    +2.5             +0.3
Hold SS / FF (ps)                -19.0 / -7.8     -3.5 / -8.4
Slew misses SS / FF (pins)       275 / 31         6 / 0
clk spread SS / FF (ps)          107.4 / 69.6     63.1 / 47.2
===============================  ===============  ===========

No crossbar register net missed slew any more. The six pins at SS sit on
three nets that BUFx2 repair buffers drive over about 105 um. The mean late
arrival at SS fell from 545.7 to 513.5 ps. Both spreads were inside the
72 ps window of the flavour step, which changed no cell. The first ECO pass found 33 misses, repaired slew on 83
nets with 74 buffers (20% margin) and hold with 142 buffers, moved 1,352
cells in legalization, and routed the design again in 61 minutes. After
extraction no pin missed slew or capacitance at SS or FF, but setup had
fallen to -37.5 ps at SS (TNS -130.7 ps) on ten bank write-port registers,
and hold to -2.0 ps at FF on six AXI4-Lite read data registers and one scan
input::

    ECO pass 1: 17 misses at the end, 16 of them new
      setup u_motion.u_fetch.bank_write_data[104]$_DFF_P_/D
      hold u_regs.rdata_q[13]$_SDFF_PP0_/D

The second pass stopped before its repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 303 EST-0104

Make then deleted the ECO database, and the run ended with
``SIGNOFF FLOW FAIL: the flow did not reach the GDS``. No sign-off run
followed, so release 1.1 was not made in this run.

Two causes remain. The first pass's legalization, global route and wire
edits leave nets that the resizer marks as changed, and the next repair
refuses to start while any is marked, since its estimates come from
placement. The ECO stage now estimates every net from placement and reads
the pass's SPEF again before the next pass, which should clear the marks
and restore the extracted values, as an estimate did ahead of the tree
stage's repair. That change has not run yet: a test of it on R3's routed
database stopped earlier, in legalization, where even the wider
displacement left cells without a site (DPL-0036), so legalization of the
full crossbar rows is a risk of its own. The
setup loss comes from the full reroute, which gave the fetch unit's long
nets to the bank row other wires than the detailed route that the repair
had judged, on a path that started with +0.3 ps. That path runs from
``u_motion.u_fetch.read_shift`` through a buffer with 100 loads and the
beat's barrel shifter into the write-port registers. Shortening it, for
example with copies of the shift register by bank, is the next step, so
that no reroute can take it below zero.
