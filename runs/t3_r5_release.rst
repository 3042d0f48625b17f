..
   ===========================================================================
   t3_r5_release.rst -- record of run T3 and sign-off run R5
   ===========================================================================

=========================================
Run T3 and sign-off run R5: release 1.1
=========================================

1 Starting point
================

Sign-off run R4 reached an extracted routed design with setup +0.3 ps at
SS, 6 slew misses at SS and none at FF, and a clk spread of 63.1 ps at SS
and 47.2 ps at FF. Its first ECO pass left no slew miss, but setup fell to
-37.5 ps at SS on ten bank write-port registers and hold to -2.0 ps at FF,
and its second pass stopped with ``EST-0104`` (record of runs T1, T2 and
R4). R4's routed database and its extraction were kept, and every flow file
up to the routed database is unchanged since R4, so a run of the ECO stage
on that database shows what a new sign-off run's ECO stage does with the
same files.

2 Global routes kept through the ECO pass
=========================================

R4's ECO pass routed the whole design globally again after its repair and
then detail-routed every net along the new global routes. The routed
database keeps a global route (guide) for 74,897 of its 74,901 nets. A probe
on R4's routed database (read, one cell moved, legalized, incremental global
route ended) left the guides of four sampled untouched nets unchanged and
renewed those of the moved cell's net, so the incremental global route
gives the detailed router guides for every net without a new global route.
The ECO pass now keeps them (commit bf5251e), and repairs with 20 ps of
setup margin and 8 ps of hold margin on its estimates, against 10 and 5 in
R4, since R4's pass had repaired hold to +5 ps and the rerouted design had
-2.0 ps at FF.

3 Run T3: the ECO stage on R4's routed database
===============================================

T3 ran ``flow/eco.tcl`` of bf5251e on R4's routed database, on eight
threads. The first pass found the same 33 misses as R4, repaired slew on 83
nets with 74 buffers, setup on 57 endpoints to +20.6 ps on its estimates
(28 cells resized, 3 buffers) and hold with 343 buffers. Legalization moved
1,676 cells, and the detailed route along the kept global routes took 51
minutes (69 minutes from the start of the stage to the end of the route).

=============================  ==============  ==============  ==============
Extracted, SS / FF             R4 routed       R4 ECO pass 1   T3 ECO pass 1
=============================  ==============  ==============  ==============
Setup SS (ps)                  +0.3            -37.5           -8.4
Setup TNS SS (ps)              0.0             -130.7          -8.4
Hold SS / FF (ps)              -3.5 / -8.4     +4.2 / -2.0     +8.7 / -0.9
Slew misses SS / FF (pins)     6 / 0           0 / 0           0 / 0
Misses at the end of the pass  --              17, 16 new      5, 5 new
=============================  ==============  ==============  ==============

The five misses were one setup endpoint and four hold endpoints::

    ECO pass 1: 5 misses at the end, 5 of them new
      hold u_regs.rdata_q[13]$_SDFF_PP0_/D
      setup u_motion.u_fetch.bank_write_data[94]$_DFF_P_/D

The setup path to ``bank_write_data[94]`` was read on R4's routed database
and on T3's after the pass, each with its own extraction (SS, propagated
clocks):

===============================================  ==========  ==========
Path to ``bank_write_data[94]``, SS (ps)         R4 routed   T3 pass 1
===============================================  ==========  ==========
Data arrival                                     1247.3      1254.1
Capture clock at the register                    1295.6      1286.5
Stage ``delaybuf_51_clk`` on the capture clock   69.5        58.9
Slack                                            +6.9        -8.4
===============================================  ==========  ==========

The data arrived 6.8 ps later, because the slew repair split the 109-load
net of ``place4316`` (the fan-out of ``read_shift``) with a BUFx16f. The
capture clock came 9.1 ps earlier: the trunk net after ``delaybuf_51_clk``,
whose pins the pass had not moved, was routed again with other wires and
came out 10.6 ps faster. The pass therefore now keeps the wires of every
clock net whose pins it did not touch, and routes them again only if the
detailed route stops on them (commit b2731a9).

The four hold endpoints are AXI4-Lite read data registers on paths from
``clk`` registers, with 158 ps of inter-clock uncertainty. The path to
``u_regs.rdata_q[13]`` had +9.3 ps at FF on R4's routed database and -0.2 ps
after T3's pass, with the same cells: its launch clock passes the same
trunk net, whose stage read 41.9 ps at FF in R4 and 31.7 ps in T3, so the
data arrived 8.7 ps earlier. Both kinds of miss thus come from the rerouted
clock trunk, which the kept clock wires address.

The second pass began its repair without ``EST-0104``: estimating every
net from placement and reading the pass's extraction again before the
repair cleared the resizer's marks. It added 63 cells, moved 436 and
touched 894 nets. T3 was stopped in that pass's detailed route once the
clock-wire change above was made, so that the sign-off run R5 had the
machine.

4 Slew of the routed estimates against extraction
=================================================

``make rc-correlation`` was run on R4's routed database with its
extraction (nets named like instances renamed as the final stage does).
The slew comparison (``runs/r4_slew_correlation.txt``) takes the worst slew
at a load of each of 62,359 signal nets at SS, estimated from the global
routes with the fitted layer RC and extracted:

- The median ratio of extracted to estimated slew is 0.95 to 1.12 by length
  group; nets of 50 um and more and nets with over 16 sinks are
  underestimated most (90th percentile 1.18 to 1.41).
- Four nets exceed 320 ps extracted. A repair on estimates with a slew
  margin of 10% catches one of them, 20% three, and 23% all four.

The global-route stage repairs with a 10% margin and the ECO stage with
20%. The ECO stage repairs on extraction, so the margin there applies only
to the nets that the repair itself makes, and the extraction after each
pass judges them. The global-route stage's margin was not changed, because
the sign-off run R5 was already past that stage when it was measured.

5 Sign-off run R5
=================

R5 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of 6032067
with an empty build folder, on this machine. The clone was brought
forward, with ``git pull``, to bf5251e while the tree stage ran and to
b2731a9 while detailed routing ran, and to c9b3710 (the pending list without the slew and skew rows) before the sign-off run.
Those commits change only the ECO stage script, the pending list, the
documents and the run records, and each reached the clone before make read
it, so every stage ran from the files of c9b3710. Synthesis took 92 s,
placement 7 minutes, the tree stage 12, global routing 15 and detailed
routing 63, and every figure up to the routed database equals R4's to the
digit (global route: setup +2.0 ps at SS, hold +3.7 ps at FF; routed and
extracted: setup +0.3 ps, 6 slew misses at SS, clk spread 63.1 ps at SS and
47.2 ps at FF).

The ECO stage's first pass repaired as T3's did (83 slew nets, 57 setup
endpoints, 343 hold buffers, 1,676 cells moved) and kept the wires of
3,216 of the 3,242 clock nets. Its detailed route took 69 minutes and
stopped on no pin. After extraction:

=============================  ==============  ==============
Extracted, SS / FF             T3 pass 1       R5 pass 1
=============================  ==============  ==============
Setup SS (ps)                  -8.4            +5.6
Hold SS / FF (ps)              +8.7 / -0.9     +8.3 / -1.9
Slew misses SS / FF (pins)     0 / 0           0 / 0
Misses at the end of the pass  5, 5 new        4, 4 new
=============================  ==============  ==============

The four misses were the AXI4-Lite read data registers of T3 again. Their
launch clock still came 10 ps earlier than in R4 at FF, because
legalization had moved ``clkbuf_leaf_35_clk``, one load of the trunk net
``clknet_2_0__leaf_clk``, by one row (0.81 um), so that net counted as
touched and was routed again. The second pass repaired setup on 7 endpoints
and hold with 63 buffers, added 73 cells, moved 462 and kept the wires of
3,131 clock nets.

Its detailed route took 70 minutes, and after extraction nothing failed::

    ECO pass 2: 0 misses at the end, 0 of them new

The stage took 158 minutes in all (two passes). Its final figures on the
extracted design are given in the following table.

=============================  ==============  ==============
Extracted, SS / FF             R5 routed       R5 ECO pass 2
=============================  ==============  ==============
Setup SS (ps)                  +0.3            +13.9
Setup FF (ps)                  +147.5          +147.8
Hold SS / FF (ps)              -3.5 / -8.4     +14.5 / +6.6
Slew misses SS / FF (pins)     6 / 0           0 / 0
Capacitance misses SS / FF     0 / 0           0 / 0
=============================  ==============  ==============

The final stage took 5 minutes and the GDS 21 s, so the flow ran 265
minutes in all. The sign-off run took 68 minutes, beside the release run,
and ended::

    SIGNOFF OPEN asw (not signed off): 27 passed; open: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` is not applicable in the clone, which has no lock folder beside it;
``signoff lock`` in the project's own checkout gave ``LOCK PASS``. The
figures against R3 are given in the following table.

================================  ================  ================
Figure                            R3                R5
================================  ================  ================
Setup, worst of every corner      +5.8 ps (SS)      +13.9 ps (SS)
Hold, worst of every corner       +3.5 ps (FF)      +6.6 ps (FF)
Worst slew SS / TT / FF           416 ps at SS      297.2 / 244.4 /
                                                    255.1 ps
Slew misses SS / TT / FF          288 / 30 / 36     0 / 0 / 0
Port register skew                37.0 ps           20.9 ps
Clock skew, sign-off figure       123.6 ps          95.2 ps
Core skew SS / FF, own check      105.8 / 68.2 ps   61.6 / 39.5 ps
RTL comparison                    7 of 7 items      7 of 7 items
Placed cells after routing        74,352            74,417
Utilization                       63.1%             63.2%
Static IR drop at SS              1.07%             1.08%
Power, workload run               108.9 mW          109.1 mW
DRC beyond stock markers          0                 0
Mutants, all / control            24 of 30 / 85%    24 of 30 / 85%
================================  ================  ================

``electrical`` passed all 13 items and ``clocks`` all 16. The own check's
core skew (61.6 ps at SS) took the late arrival with the SDC's 5% derates,
not without them, at the 15,387 ``clk`` register and SRAM read clock pins,
and its timer read the parasitics before the constraints and not again. It
disagrees with the hand-off clock report of the same run (98 ps late and
92 ps early over the registers at SS) and with the sign-off clock skew
figure (95.2 ps), so it does not show the 80 ps met. The measure is now
defined in the specification, section 2, and the final check takes it with
the parasitics read again after the constraints; R5 was not measured again. The worst setup path still runs from
``u_motion.u_fetch.read_shift`` through its 100-load fan-out into the
registered bank write data, now with +13.9 ps, and is in
``runs/r5_worst_paths.txt`` with the first hold path at FF. The scan shift
simulation, the reset check and the views are the own checks of
``make signoff`` (below, after the release run).

``signoff run signoff/asw.toml --release`` ran on the same build folder,
started with the sign-off run, with its own output folder, and ended::

    SIGNOFF FAIL asw (not signed off): 28 passed; failed: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels

Under the release bars nothing may stay open, so the pending mutant draw
fails there, with the same figure. The record check passed all 19 figures
against ``runs/signoff.csv``, as written by the sign-off run.

The own checks of ``make signoff`` all passed: the final check (core skew
61.6 ps at SS and 39.5 ps at FF, outline, utilization 63.2%, SLVT share
0.2%), the scan shift simulation of the final netlist (all eight chains),
the four-state reset simulation, and the check of the hand-off views with
its self-test. The run ended with
``make signoff: sign-off run and own checks passed``.

6 What stays open
=================

- Mutants: 24 of 30 at 12 elements, the same six survivors as in R3, whose
  proofs stop at the check's CPU limits (a ``tool:`` row). The row was tried
  again in R5 with signoff 1.6d, with the same result.
- The ECO stage still detail-routes every signal net again in each pass,
  rather than only the nets that it touched. Its two passes
  took 158 of R5's 265 minutes. Each pass lost up to 10 ps where
  legalization moved a clock buffer by a row, because the clock net that the
  buffer drives is then touched and routed again; fixing the clock tree's
  cells in place during the ECO legalization would keep every clock net's
  wires. Neither change was run.
- The ``read_shift`` fan-out into the bank write ports was not shortened
  (for example by copies of the shift register by bank): it ends the worst
  setup path with +13.9 ps at SS.
- The global-route stage repairs slew with a 10% margin, which catches one
  of the four nets that the slew comparison found over 320 ps after routing
  (23% catches all four); the ECO stage repairs the rest on extraction.

