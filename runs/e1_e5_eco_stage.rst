..
   ===========================================================================
   e1_e5_eco_stage.rst -- record of the ECO stage's runs E1 to E5
   ===========================================================================

=====================================================
Runs E1 to E5, G1, H1 and H2: the ECO stage reworked
=====================================================

1 Starting point
================

Sign-off run R5's ECO stage took 158 of the flow's 265 minutes in two
passes. Each pass detail-routed every signal net, and legalization of the
first pass moved 1,676 cells, among them the leaf buffer
``clkbuf_leaf_35_clk``, so that the trunk net ``clknet_2_0__leaf_clk`` was
routed again and came out 10 ps faster, which left four AXI4-Lite hold
misses for a second pass (record of run T3 and sign-off run R5). Comparing
R5's routed database with its ECO database (``scripts/compare_wires.py``)
shows 144 clock nets and 52,019 signal nets with changed wires.

The runs below start from R5's own databases, which its build folder still
held: the clock-tree database for G1 and the routed database for E1, E3,
E5, H1 and H2. They were made by R5 from the files of c9b3710, and the stage
digests in the copied build folder equal those of c9b3710, whose flow files
up to the routed database are unchanged since. Every run used eight
threads, except H2 (six).

2 Run E1: clock tree held, touched nets routed
==============================================

E1 ran the ECO stage with two changes. Legalization holds every cell that
drives a clock net (3,240 tree buffers, delay buffers and clock gates) and
every cell that the pass left unchanged. One repair buffer found no site
that way, so the other cells were freed again, the clock tree still held::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire12573
    ECO pass 1: 420 cells added, 8 moved or reshaped, 850 nets touched
    ECO pass 1: 5 cells moved by legalization
    ECO pass 1: 0 clock nets touched:

The second change is that only the 850 touched nets, those whose pins
changed and every net of a moved or reshaped cell, lost their wires before
the detailed route. The route did not stop with ``DRT-1231``. Pin access
still covers the whole die (13.3 minutes), and the router's first iteration
started with 3,284 violations against R5's 29,109. The first pass of R5 and
of E1 are compared in the following table (extracted, flow timing).

==================================  =================  =================
First ECO pass                      R5                 E1
==================================  =================  =================
Misses at the start                 33                 33
Cells added                         420                420
Cells moved or reshaped             1,676              8
Legalization displacement (um)      3,303.1, max 26.2  5.9, max 5.0
Nets touched                        3,424              850
Nets routed again                   every signal net   850
Detailed route (min)                68.9               33.0
Setup SS (ps)                       +5.6               +18.1
Hold SS / FF (ps)                   +8.3 / -1.9        +14.6 / +4.5
Slew misses SS / TT / FF            0 / -- / 0         0 / 0 / 0
Worst slew SS / TT / FF (ps)        --                 287.8 / 257.4 / 268.6
Misses at the end of the pass       4                  0
Passes                              2                  1
Stage time (s)                      9,493              2,699
==================================  =================  =================

TT slew comes from ``scripts/corner_slew.tcl`` on E1's ECO database, since
the stage times SS and FF only. A first E1 run ended in its report section
with a Tcl error, because ``flow/eco.tcl`` was edited while the stage was
still reading it, and make deleted its database. The run above is the
repeat, and its figures equal those of the first to the digit.

E1's final stage and a sign-off run of the timing, routing, DRC and LVS
checks (``signoff run --only timing,routing,antenna,drc,lvs``) passed all
11 of them, with setup +14.3 ps and hold +3.7 ps (R5: +13.9 and +6.6 after
two passes).

The router did not leave every untouched net alone. Against R5's routed
database, 569 nets changed their wires, 140 of them outside the touched
list, and eight of those are clock nets::

    Signal nets: 73837 with the same wires, 569 with changed wires, 915 new
    Clock nets: 3242, 8 with changed wires
      clock net changed: clknet_2_1__leaf_u_axi_write.aw_skid_clk
      clock net changed: clknet_leaf_42_u_projector.g_chunk\[0\].chunk_clk
    WIRES CHECK FAIL: 8 untouched clock nets have changed wires

The router rips up neighbouring nets to clear its violations, whatever
their wire type. ``make check-eco-wires`` now runs this comparison in
``make signoff``. It was seen to fail on R5's own ECO database (144
clock nets) and on E1 (eight).

3 Runs H1 and H2: wires held as special nets
============================================

H1 and H2 tried on R5's routed database, with the wires of the 430 nets of
E1's touched list that existed there removed and no cell changed, whether
the router leaves held nets alone when they are turned into special nets
for the route (their wires copied as special wires, the regular wire
detached and the global routes kept aside, all restored afterwards). H1
held the 3,242 clock nets. Its route stopped in the second iteration::

    [ERROR DRT-1231] Pin u_projector.g_chunk\[7\].line_q\[460\]$_DFF_P_/D does not have access point

The stopped pin belongs to ``u_projector.arrival_pixels[52]``, a net whose
wires H1 had kept and which sits next to the cell's held clock pin. H2 held
every net but the 430 freed ones (74,467 nets). Its route fell to six
violations in three iterations and kept them through the fifth, and it was
stopped there.

4 Run G1: slew margin at global route
=====================================

The global-route stage repaired slew with a 10% margin on global-route
estimates, and R5's extraction still found six slew misses at SS. The
comparison of estimates with extraction on R4's routed database catches all
of its misses with 23% (``runs/r4_slew_correlation.txt``), so G1 ran the
global-route stage with a margin of 25% and routed the result. The stage
and the extracted routed design are compared with R5 in the following
table.

===========================================  =================  =================
Global-route stage and routed design         R5 (10%)           G1 (25%)
===========================================  =================  =================
Slew misses found at global route             86                 180
Cells resized / buffers inserted for slew    60 / 80            108 / 188
Setup SS at global route (ps)                +2.0               -5.8
Cell area at global route (um2)              11,688.9           11,707.6
Cells added by the stage                     236                344
Slew misses after extraction, SS / TT / FF   6 / 0 / 0          2 / 0 / 0
Worst slew after extraction, SS (ps)         338.8              335.1
Setup SS after extraction (ps)               +0.3               -11.9
Hold SS / FF after extraction (ps)           -3.5 / -8.4        -5.7 / -6.4
===========================================  =================  =================

Slew after extraction comes from ``scripts/corner_slew.tcl`` on each routed
database. The two pins that G1 leaves over the limit are the loads of one
net, a BUFx2 that drives two sinks over 184.5 um of routed wire, the same
kind of net as R5's worst (176.6 um), whose extracted slew exceeds its
estimate by more than 25%. The ECO stage repairs them.

5 Run E2: the ECO stage on G1's routed database
===============================================

E2 ran the ECO stage of E1 on G1's routed database. It started with 23
misses (R5 and E1: 33), repaired slew on 36 nets with 30 buffers, setup
with 63 resized cells and 4 buffers, and hold with 321 buffers. All new and
resized cells found sites with the other cells held (488.2 um of
displacement in all, at most 34.1 um for one new cell), and 738 nets were
touched, no clock net among them. The route stopped once, on the
scan-enable pin of a flip-flop that the pass had not touched::

    [ERROR DRT-1231] Pin u_axi_write.w_data_q\[137\]$_DFF_P_/SE does not have access point
    ECO pass 1, route attempt 1 stopped: DRT-1231
      stopped pin u_axi_write.w_data_q\[137\]$_DFF_P_/SE: cell SDFHx1_ASAP7_75t_L at 107514 113940, not moved, net net5975, untouched
    ECO pass 1, route attempt 1: 1 stopped nets routed again

``scripts/pin_wires.py`` shows what lies on that pin in G1's routed
database. The scan-enable pin is an M2 bar across the cell, its stored
access point is on M1 at the bar's right end, and the wire of ``net5975``,
one of the 71-sink scan-enable nets, lands on the bar's left end, about
1 um away::

    pin shape M2 (107.725, 113.976) (108.743, 113.994)
    preferred access point at offset (1.215, 0.045) on M1
    its net net5975: M2 (107.604, 113.976) (107.730, 113.994)
    its net net5975: VIA23 (107.743, 113.971) (107.771, 113.999)

This fits the router's test, which stops when a net that a worker loads has
a pin with none of its access points inside the worker's box. A kept wire
that enters a pin away from its access points is loaded by a worker that
holds only the wire's end. The second attempt, with ``net5975`` freed,
routed clean. The stage ended after one pass, as given in the following
table.

==================================  =================  =================
ECO stage                           E1 (R5 routed)     E2 (G1 routed)
==================================  =================  =================
Misses at the start                 33                 23
Cells added                         420                355
Nets touched                        850                738
Route attempts                      1                  2
Detailed route (min)                33.0               47.7
Setup SS (ps)                       +18.1              +18.5
Hold SS / FF (ps)                   +14.6 / +4.5       +14.3 / +7.7
Slew misses SS / TT / FF            0 / 0 / 0          0 / 0 / 0
Worst slew SS / TT / FF (ps)        287.8 / 257.4 /    274.2 / 257.2 /
                                    268.6              270.0
Misses at the end of the pass       0                  0
Stage time (s)                      2,699              3,671
==================================  =================  =================

E2's final stage and a sign-off run of the timing and routing checks
(``signoff run --only timing,routing``) passed all 9 of them, with setup
+18.5 ps and hold +7.7 ps. The wire comparison found four untouched clock
nets moved by the router::

    Signal nets: 73952 with the same wires, 562 with changed wires, 850 new
    Clock nets: 3242, 4 with changed wires
    Nets changed outside the touched list: 179
    WIRES CHECK FAIL: 4 untouched clock nets have changed wires

6 Runs E3 to E5: clock nets held in the ECO stage
=================================================

E3 ran the ECO stage with the clock nets that the pass did not touch held
as special nets during the route, as in H1, and with a stop on a pin
without an access point handled by freeing that pin's net and releasing the
held clock nets of its cell. It stopped at the same pin as H1, and its
second attempt stopped on the released clock net, whose restored global
routes had lost their mark of reaching a pin::

    ECO pass 1, route attempt 1 stopped: DRT-1231
      stopped pin u_projector.g_chunk\[7\].line_q\[460\]$_DFF_P_/D: cell SDFHx1_ASAP7_75t_L at 96606 108000, not moved, net u_projector.arrival_pixels\[52\], untouched
      clock net clknet_leaf_42_u_projector.g_chunk\[7\].chunk_clk of that cell is no longer held
    [WARNING DRT-0215] Pin u_projector.g_chunk\[7\].line_q\[460\]$_DFF_P_/CLK not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_42_u_projector.g_chunk\[7\].chunk_clk

The held nets' global routes are now restored with their pin and jumper
marks, which a probe on R5's routed database showed equal to the originals
for that net (17 routes). E4, the same stage on G1's routed database, was
stopped before its route when E3 failed. E5 repeated E3 with the restored
marks and stopped in the same two places, with the same
``Pin ... not covered by guide`` warnings for the released net, so the
cause lies elsewhere, perhaps in what the router keeps of a net between two
calls in one session. It was not found in this job, and the committed ECO
stage is E1's.

7 What is left
==============

The ECO stage of this job (E1's) ends after one pass on both databases
with nothing failing, and routes only the touched nets, plus one freed net
where the route stopped (E2). What is left is given below.

- The router moves untouched nets while it clears its violations, eight
  clock nets in E1 and four in E2, so ``make check-eco-wires`` fails on
  both. Holding the clock nets as special nets stopped in H1, E3 and E5.
  The item stands in the pending list as ``eco_clock_wires``.
- A kept wire that enters a pin away from its access points stops the route
  (E2). Freeing the net and routing again costs another pin access of about
  12 minutes.
- Pin access covers the whole die at every route, 12 to 13 minutes of each.
- The 25% margin leaves one net over the slew limit at SS after extraction,
  and setup after extraction fell from +0.3 to -11.9 ps at SS, which the ECO
  stage repairs (E2: +18.5 ps).
- E2's database was not taken through DRC and LVS, and neither database
  through the whole sign-off run. E1's passed timing, routing, DRC and LVS.
