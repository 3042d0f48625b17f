..
   ===========================================================================
   r7_layout.rst -- record of run R7, layout and sign-off of the mended RTL
   ===========================================================================

=====================================================
Run R7: layout and sign-off of the mended RTL
=====================================================

1 Starting point
================

R7 lays out the RTL of b1a839d, as R6 did, with the flow of commit 456c7eb:
the ECO stage repairs setup misses left alone after a pass by data-path
cell flavour (074efe3), copies the held route's patches from the wire's
own entries and compares every copied wire with its source (eeee312), and
a route repair stage runs between the ECO and final stages (4ea4119,
3f14a88 and 74239f8). The build folder
took R6's stage databases up to detailed routing, whose sources' content
stamps were unchanged, so the stages from synthesis to routing are R6's
(section 2 of R6's record); ``make gds NUM_CORES=8`` ran the ECO stage
from R6's routed database, then the route repair, final and GDS stages, and
``make signoff`` with ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_JOBS=14`` ran
on the result. The ECO stage was started once before eeee312 and stopped
during its held route when R6's sign-off showed the patch defect.

2 ECO stage
===========

The stage ran 4,720 s on eight threads. Before repair, the extracted routed
design had setup -26.4 ps and hold -12.6 ps at SS, hold -10.8 ps at FF and
68 slew pins at SS, 122 at FF (252 misses), and the core skew of the
stage's own measure was 58.2 ps at SS and 43.5 ps at FF, so no clock cell
changed flavour. The first pass repeated R6's exactly: 662 cells added, 5
reshaped, 196 moved off clock wires, 1,331 touched nets; the held route's
first attempt (2,493 nets, 1,751 s) ended with 121 violations and its
second (3,345 nets, 2,111 s) with none. The copied wires were equal to the
scratch session's in all 1,017,387 entries.

After the pass's extraction six setup endpoints failed at SS (-7.4 ps,
TNS -21.4 ps) and nothing else, so the flavour repair ran: one round moved
six data-path cells one flavour faster (``_84607_`` AND2x2, ``_77239_``
AO21x1, ``rebuffer12986`` BUFx2, ``place4645`` BUFx10 and ``place4529``
BUFx3 from L to SL, ``hold13718`` BUFx2 from R to L) in 77 s, and no hold
endpoint failed after it.

=====================  ===============  ===============  ===============
Extracted              Before pass 1    After pass 1     After flavours
=====================  ===============  ===============  ===============
Setup SS (WNS / TNS)   -26.4 / -74.6    -7.4 / -21.4     +6.7 / 0
Hold SS / FF           -12.6 / -10.8    +7.6 / +5.6      +7.6 / +5.6
Slew pins SS / FF      68 / 122         0 / 0            0 / 0
=====================  ===============  ===============  ===============

3 Route repair stage
====================

The stage ran 2,565 s. Its first attempt stopped in the router's first
iteration with DRT-1231 on the scan enable pin of
``u_motion.u_fetch.bank_write_data[298]``, a pin of a cell that no ECO
pass had touched; the net on it (``net6043``, 69 pins) lost its wires and
the second attempt ran all 64 iterations. The router found 418 violations
after its first iteration, 202 after its fourth and 201 from its fifth to
its last: 98 corner spacing, 81 end-of-line keep-out, 18 end-of-line
spacing, 3 spacing and 1 short. 904 nets changed, 43 of them clock-tree
nets. By the router's own count the route did not converge. The sign-off
routing check and the kit's deck found no violation in the final database
(section 4); the 201 markers of the router's report were not read one by
one against them.

After the final stage's extraction: setup +7.2 ps at SS, hold +7.7 ps at SS
and +5.6 ps at FF.

4 Sign-off
==========

``make signoff`` ran from 18:44 to 19:56 (``signoff run`` 58 minutes with
fourteen checks side by side, its RTL-to-netlist check alone 53) and ended
"sign-off run and own checks passed". The sign-off command gave
``SIGNOFF OPEN``: 28 checks passed, the mutant draw was open (24 of 30,
the pending tool row, same six survivors), and ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``record`` had nothing to judge.
``runs/signoff.csv`` was renewed from this run.

======================  ===================================================
Check                   Result
======================  ===================================================
slack                   setup +7.3 ps at SS, +109.2 TT, +142.3 FF in
                        ``func``; hold +7.7 SS, +7.9 TT, +5.6 FF; shift
                        setup +4,731.7 ps at SS
electrical              no pin over a limit; worst slew 292.3 ps at SS,
                        290.6 TT, 301.6 FF (a scan enable pin), limit 320
clocks                  16 of 16; clock slew 53.6 ps; port registers within
                        25.0 ps of the mean arrival
routing                 6 of 6, no violation
drc                     3 of 3, no marker in a rule that stock blocks keep
                        (56 sampled windows)
lvs                     7 of 7
rtl                     7 of 7; 547 of 50,442 compare points rest on random
                        runs
ir, power               1.51% (9.5 mV) at SS; 109.6 mW in ``workload``
bench, gatesim          all twelve runs on the RTL and on the synthesized
                        and final netlists
coverage                99.0% of lines, 97.7% of branches
mutants                 24 of 30 (80%), control 80%
======================  ===================================================

Own checks: core skew 57.2 ps late and 52.3 ps early at SS, 40.8 and
35.0 ps at FF over 15,479 sinks (``scripts/check_final.py``, pass against
80 ps); outline, utilization 63.7% and SLVT share 0.3% (238 of 75,512
cells) pass; all eight scan chains shift through the final netlist (1,990
or 1,989 flip-flops each); no control output unknown after reset; the
hand-off views and their self-test pass; ``make check-eco-wires`` passes
(no clock net that an ECO pass did not touch changed between the routed
and the ECO databases). The route repair stage changed 43 clock-tree nets
after that, which no check compares; the final check's skew is taken after
it.

The sign-off command's clock skew figure is 93.9 ps: its timing report
lists the 15,461 ``clk`` register clock pins without derates from 487.0 ps
(earliest flip-flop) to 581.0 ps at the scan lockup latch, which it takes
at its falling edge; the latest flip-flop is at 539.9 ps (52.8 ps over the
flip-flops). The hand-off clock report's ``registers`` row at SS reaches
616.5 ps for the same reason, and its ``skew sinks`` rows give the final
check's figures.
