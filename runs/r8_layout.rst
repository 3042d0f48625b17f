..
   ===========================================================================
   r8_layout.rst -- record of run R8, layout with kept pin channels
   ===========================================================================

==================================================
Run R8: layout of the RTL of a3b7b59
==================================================

1 Starting point
================

The RTL of a3b7b59 is equivalent to that of b1a839d at the default of 12
SAD elements (run H5), but it synthesizes to another netlist, so R7's
databases do not apply. R8 builds it from an empty build folder with
``make gds`` (stages from placement on eight threads). The first start ran
the flow of 587faf4 and stopped at global route. The second start ran the
flow of c4878bc from placement on.

2 First start: legalization fails at global route
=================================================

The stages up to the clock tree passed (synthesis 60 s, placement 210 s,
clock tree 338 s, setup -6.7 ps and hold +1.3 ps after the tree). At global
route, setup on routed estimates was -101.3 ps at SS before repair, all on
the crossbar's lane registers, and repair reached +19.8 ps. The
legalization after the repair then stopped::

    Diamond Move Failure:              2
    Rip-up and replace Failure:        2
    Total Placement Failures:          3
    [INFO DPL-0035]  u_motion.u_bank_xbar.bank_word\[197\]$_DFF_P_
    [INFO DPL-0035]  u_motion.u_bank_xbar.bank_word\[201\]$_DFF_P_
    [INFO DPL-0035]  u_motion.u_bank_xbar.bank_word\[196\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The three registers sat at the south end of the pin channel between window
banks 2 and 3. Each channel is 10 um wide between the banks, 6 um inside
their halos. The cells whose origin lay in the usable part of two channels
are given in the following table, in um2 of cell area, against 201.6 um2 of
usable area. The repairs at global route (239 slew buffers, 117 resized
cells, 49 setup and 61 hold buffers) then added cells there, and just before
the legalization the rows from 3.5 to 23.5 um above the south end of the
channel between banks 2 and 3 were 93 to 113% full.

=========================  ==============  ==============  ==============  ==============
Cells in the channel       Banks 2 and 3,  Banks 4 and 5,  Banks 2 and 3,  Banks 4 and 5,
                           placed          placed          after the tree  after the tree
=========================  ==============  ==============  ==============  ==============
Bank output registers      46.7            46.7            46.7            46.7
Bank write data registers  19.7            33.5            19.7            33.5
Hold buffers               --              --              42.6 (584)      55.0 (754)
Other cells and taps       57.5            44.9            66.9            52.7
Total                      123.9 (61%)     125.1 (62%)     175.9 (87%)     187.9 (93%)
=========================  ==============  ==============  ==============  ==============

A trial on the database saved just before that legalization raised the
legalizer's upright reach from 27 to 40 um. It passed, but it moved 405
cells more than 5 um and 222 more than 20 um, up to 33.3 um, out of the
channels' south ends over the next bank into the neighbouring channel or to
their north ends. Setup on routed estimates fell to -367.4 ps (TNS
-716.9 ps), on hold buffer chains to the write data pins of bank 4 that
were pulled apart. A wider reach alone was therefore not taken as the fix.

3 Fix
=====

Global placement sees the halos but fills the channels to the placement
density, and the tree's hold buffers for the bank inputs, which must sit
near the pins, come on top. In c4878bc a strip of 1.5 um along each window
bank's pin edge, beyond its halo, is a placement blockage while the cells
are spread and is removed before legalization, so a part of the bank
output registers settles in the band above the row, where the
specification's floorplan places them. Legalization at global route and the ECO stage's fallback
keep the default reach and retry with an upright reach of 40 um only if a
cell still finds no site.

=========================  ==============  ==============  ==============  ==============
Cells in the channel       Banks 2 and 3,  Banks 4 and 5,  Banks 2 and 3,  Banks 4 and 5,
(c4878bc)                  placed          placed          after the tree  after the tree
=========================  ==============  ==============  ==============  ==============
Bank output registers      35.4 (97)       29.5 (81)       35.4            29.5
Hold buffers               --              --              29.0 (398)      38.9 (533)
Total                      71.1 (35%)      70.9 (35%)      106.2 (53%)     116.7 (58%)
=========================  ==============  ==============  ==============  ==============

The picture of the placed design, ``runs/asw_place.png``, is R8's. Each
pin channel holds only a narrow column of cells in its middle after
placement. Of the 128 bank output registers of each of the two channels
counted, 97 and 81 stayed in the channel.

The stages of the second start are given in the following table.

===========  ========  =================================================
Stage        Time (s)  Result
===========  ========  =================================================
place        235       setup -1.6 ps at SS, 64,807 cells, 58.8%
cts          347       setup -0.8 ps SS, 74,274 cells, 63.2%
grt          544       setup -0.6 ps SS, hold +8.2 SS / +5.0 FF; the
                       legalization moved cells 6.9 um at most (total
                       365 um, against 9,964 um in the trial); no
                       overflow; 74,539 cells, 63.3%
route        1,627     0 violations
===========  ========  =================================================

A clean clone of c4878bc passed ``.ci/run`` (7 of 7, the new global route
step 864 s beside other runs) and its global route gave the same figures.

4 ECO stage
===========

Before repair, the extracted routed design had setup -19.5 ps (TNS
-151.2 ps) and hold -15.5 ps at SS and hold -11.9 ps at FF, 159 misses in
all, close to R6's start (-26.4, -12.6 and -10.8 ps). The first pass
inserted 12 slew, 5 setup and 300 hold buffers and resized 9 cells (553
cells added, 1,111 nets touched, no clock net touched), moved 133 of 137
cells off clock wires, and its legalization held every unchanged cell. Its
held route needed four attempts, given in the following table, and its
copied wires equalled the scratch session's in all 787,700 entries.

=======  ======  ========  ==========  ===================================
Attempt  Nets    Time (s)  Violations  Freed for the next attempt
=======  ======  ========  ==========  ===================================
1        2,033   886       20          368 held nets
2        2,401   1,440     4           100 (3 against a held clock net)
3        2,501   1,564     1           20 (against a held clock net)
4        2,521   1,546     0           --
=======  ======  ========  ==========  ===================================

After the pass, 31 misses were left, all new: setup -11.9 ps at SS (TNS
-49.4 ps) and 23 slew pins at FF, the scan enable pins of the fetch unit's
bank write data registers, with hold +8.1 ps at SS and +4.5 ps at FF. The
pass took 5,720 s. The second pass was first run in the same session and
was stopped after its fourth held-route attempt (51, 56, 11 and 2
violations, 6,226 s in all) when the work had to land.

In the next session, ``make resume-eco PASS=1`` (94644c1) ran the second
pass again from the first pass's saved database and SPEF, with the flow of
c4878bc otherwise. Its repair found 65 setup endpoints where the stopped
session had found 68, resized 12 cells to a faster flavour, inserted 4
slew and 17 hold buffers (21 cells added, 44 nets touched, no clock net
touched) and moved 5 cells off clock wires. Its held route did not end
clean in five attempts, given in the following table; the violations lay
among the freed nets of the read master's data inputs and near held clock
nets of its data clock, which are never freed.

=======  ======  ========  ==========  ===================================
Attempt  Nets    Time (s)  Violations  Freed for the next attempt
=======  ======  ========  ==========  ===================================
1        141     622       23          307 held nets
2        448     1,093     13          115 (1 against a held clock net)
3        563     1,926     21          335 (2 against held clock nets)
4        898     2,118     17          257 (1 against a held clock net)
5        1,155   2,187     7           --
=======  ======  ========  ==========  ===================================

The stage therefore routed the touched nets in its own session, which
took 7 min 21 s and ended with 0 violations. After the pass, setup was
+7.6 ps at SS and hold +10.0 ps at SS and +8.0 ps at FF, but the same 23
scan enable pins were still over the slew limit at FF, so none of the 23
misses was new and the stage ended (9,048 s for the resumed stage).

5 Route repair and slew split
=============================

The 23 pins lie on one net of 58 loads, ``net6248``, driven by a
``BUFx24_ASAP7_75t_R`` at the east end of its loads in the window banks'
pin channel. Its extracted wire holds 13.5 fF, its pins 70.3 fF, and its
wire resistance makes the slew: 337.2 ps at the farthest pin against 320 ps
at FF (``report_check_types -max_slew`` on the ECO stage's database and
SPEF with ``scan_en`` free). Both passes' ``repair_design`` estimate the nets
that they change from placement and left it. A sign-off run on this
database (``make signoff``, stopped once its result was read) failed
``electrical`` on it alone: 23 pins at FF and 2 at TT (320.3 ps), in both
modes. Of the other checks that had ended, the mutant draw was open as
before (24 of 30) and the rest passed, ``slack`` among them. Its route
repair had changed no net.

From ce4018d, the route repair stage first reads the ECO stage's SPEF with
``scan_en`` free and splits each buffered net that has a pin over the
limit (``flow/slew_split.tcl``). On R8 it took ``net6248`` alone: its 29
loads farthest from the driver moved to a new ``BUFx24_ASAP7_75t_R``,
``slew_split_0``, legalized at (47.142, 45.360) um, 1.3 um from their
centre, and fed from the driver's input net ``net6249``. The stage's
detailed route then ran 149, 28, 3 and 0 violations, changed the wires of 3
nets and of no clock net, and took 745 s in all.

6 Final stage and sign-off
==========================

The final stage (148 s) gave setup +7.6 ps at SS and hold +8.0 ps at FF,
and the GDS took 9 s. ``make signoff`` with ``SIGNOFF_ARGS=--record`` and
``SIGNOFF_JOBS=14`` ran the route repair, final and GDS stages again with
the slew split, then the sign-off command (about 30 minutes) and the own
checks. ``runs/signoff.csv`` is renewed from it, and ``runs/asw_final.png``
is its picture. The sign-off command gave::

    SIGNOFF OPEN asw (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

=============================  ===============================================
Figure                         R8
=============================  ===============================================
Setup, SS / TT / FF (func)     +7.6 / +125.7 / +158.5 ps
Hold, SS / TT / FF             +10.0 / +11.5 / +8.0 ps (both modes)
Worst slew, SS / TT / FF       280.4 / 275.5 / 282.7 ps against 320 ps
Clock slew, TT                 56.3 ps against 60 ps
Port registers                 within 22.6 ps of the mean clock arrival
Cells, area, utilization       75,114 placed, 11,720.1 um2, 63.5%
Wire length                    522,867 um, 811,547 vias, 0 router violations
IR drop                        1.17% (7.4 mV)
Power (``workload``, SS)       109.8 mW, 88.9 mW of it in the SRAM views
Bench, coverage                every run passes; 99.1% lines, 97.9% branches
Gate-level simulation          every bench run on the synthesized and on the
                               final netlist (24 of 24)
RTL against netlist            7 of 7 items; 545 of 50,442 points on random
                               cycles only
Mutants                        24 of 30 (80%), control 80%: open, the pending
                               tool row, the same six survivors
=============================  ===============================================

The sign-off command's clock skew figure is 122.9 ps; it was not read
further on R8. The own checks gave:

- Final check: pass. Core clock skew on the specification's measure 75.1
  ps late and 68.7 ps early at SS, 57.9 ps at FF, over 15,479 ``clk``
  sinks, against 80 ps; utilization 63.5%; SLVT 223 of 75,114 cells.
- Scan shift on the final netlist: pass, 8 chains of 1,989 or 1,990.
- Reset: pass, no control output unknown after 256 ``clk`` cycles.
- Views and their self-test: pass.
- ECO wires (``make check-eco-wires``): fail. Two clock nets that no pass
  touched have changed wires, ``clknet_0_u_motion.u_fetch.g_write_port\[5\].port_clk``
  and ``clknet_leaf_210_clk_regs``, and 1,430 signal nets changed outside
  the touched lists (among them the held nets that the held routes freed,
  which those lists do not name). Only the second pass's route in the
  stage's own session, taken after five held-route attempts, could change
  a clock net's wires: the held routes keep every clock net, and the route
  repair changed none. ``make signoff``
  therefore ends with ``make signoff: failed: eco-wires``.

7 What is open
==============

- The ECO wire check fails on the two clock nets above. Sign-off timing
  and the clock checks read the wires as they are and pass, but the flow's
  rule that an ECO pass leaves the clock tree's wires alone is broken. Why
  the second pass's held route does not converge, while the first pass's
  did (20, 4, 1, 0), was not found: its violations moved between attempts
  among freed nets of the read master's data inputs and near held clock
  nets of its data clock.
- R8 ran in two sessions from a kept build folder: the stages up to
  detailed routing and the ECO stage's first pass in one, the resumed
  second pass, route repair, final stage and sign-off in the next. An
  unbroken ECO stage, or ``make signoff`` from an empty folder, was not run
  on this flow; its second pass need not repeat the resumed one (65 setup
  endpoints against 68 in the stopped session).
- ``signoff run --release`` was not run.
- The mutant draw and the field projection time stay on the pending list.

A clean clone of d745cde passed ``.ci/run`` (7 of 7) beside R8, its global
route step taking 1,038 s, and a clean clone of 94644c1 passed it (7 of 7,
global route 932 s) beside the resumed ECO stage.
