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
pass took 5,720 s. The second pass added 21 cells and touched 54 nets, and
its held route had not ended when R8 was stopped: 51 violations after the
first attempt (152 nets, 685 s), 56 after the second (543 nets, 1,226 s) and
11 after the third (1,016 nets, 2,519 s) and 2 after the fourth (1,214
nets, 1,796 s), some of them against held clock nets of the read master's
data clock, which are never freed. The fifth and last held attempt was
running.

5 Not run
=========

R8 was stopped in the ECO stage's second pass, when the work had to land.
The route repair, final and GDS stages and the sign-off run did not run on
it, so this RTL has no sign-off figures, and ``runs/signoff.csv`` is still
R7's. Why the second pass's held route diverges was not read beyond the
counts above.

From a clean clone of d745cde, ``.ci/run`` passed 7 of 7 beside R8, its
global route step taking 1,038 s.
