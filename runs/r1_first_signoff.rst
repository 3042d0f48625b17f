..
   ===========================================================================
   r1_first_signoff.rst -- record of the first routed design and sign-off run
   ===========================================================================

==================================================
Run Record R1: First Routed Design and Sign-off
==================================================

1 Run
=====

R1 is the detailed route, final stage and GDS of G4 (commit c3b031c),
followed by ``make signoff`` in a fresh clone of that commit, which reused the
kept stage databases and ran ``signoff run signoff/asw.toml`` with every
check, both modes and all corners, then the project's own final checks.
Detailed routing on eight threads took 30 minutes and ended with no
violation (``Number of violations = 0`` after the seventh iteration). The
whole sign-off run took 40 minutes, 34 of them in the ``rtl`` check.

2 Results
=========

The sign-off figures of the run are given in the following table.

===============================  ==============  ==============================
Figure                           R1              Limit or goal
===============================  ==============  ==============================
Setup slack, ``func``, SS        -38.4 ps        0
Hold slack, FF                   -40.9 ps        0
Placed cells                     70,951          100,000 (plan about 50,000)
Utilization                      61.4%           --
Clock slew at TT                 71.7 ps         60 ps
Port register skew, SS           72.4 ps         42.1 ps (5% of the period)
Power, ``workload`` run, SS      109.5 mW        --
Static IR drop                   0.91%           2.5%
DRC markers beyond stock         183 (M6.W.2)    0
Router violations                0               0
Line and branch coverage         98.9%, 97.5%    90%, 90%
Mutants caught, all and control  80%, 85%        85%, 70%
===============================  ==============  ==============================

Gate-level simulation of all twelve bench runs passed on the synthesized and
on the final netlist, the final netlist is proved equal to the synthesized
one (``equiv``), and placement, macros, grid, antenna, crossings, LVS,
corners, parasitics, SDC, constraints, exceptions, IR and power passed.

3 Misses and their causes
=========================

- Electrical: 323 pins over 320 ps of slew at SS, the worst 503 ps on scan
  inputs. The chains are restitched after the clock tree, and no repair ran
  on the new nets. ``scan_in[6]`` reached its first flip-flop without the
  port buffer, because the restitch started each chain at the port net.
  Both are fixed in the flow of acf42d2 (repair after the restitch, first
  element on its old net).
- DRC: 183 markers of ``M6.W.2`` (M6 at most 0.64 um across). The power
  grid's via stacks from the 0.12 um M5 row straps to the 1.6 um M8 straps
  left M6 patches 0.054 x 1.55 um. From acf42d2 the stack keeps six rows of
  cuts, which makes them 0.43 um tall.
- Setup: 94 endpoints at SS, worst -38.4 ps, on the crossbar's lane
  registers and the bank writes. Global route had left -11 ps, and the
  extracted wires are slower still. Hold: 41 endpoints at FF, worst
  -40.9 ps, on scan hops and the crossbar's output registers. The global-route
  stage from acf42d2 repairs setup with a 20 ps margin, and hold as well.
- Clocks: the 56 flip-flops behind the crossbar's output clock gate arrive
  60 to 80 ps after the rest at SS, through one leaf buffer whose input wire
  adds about 100 ps. Two of them are port registers (72.4 ps from the mean
  against 42.1 ps), and the own check measures 126.1 ps of skew at SS and
  96.8 ps at FF over the ``clk`` sinks against 80 ps. This is not fixed yet.
- ``rtl``: 3,772 registers of the RTL and the final netlist were not paired,
  and 8,907 next states, one output (``s_axil_rresp[1]``) and 117 SRAM inputs
  then differ. The cause was not found in this run. The gate-level bench
  passes on both netlists, and ``equiv`` passes.
- Structure: 18 constant AXI4 output bits and 4 unread AXI4-Lite address bits
  were not listed. They are listed with their reasons from acf42d2.
- The fault for the final check failed to run, because the clean design
  fails the check's skew item. From acf42d2 the fault's command checks only
  the outline, the utilization and the SLVT share.

The post-route repair (ECO) did not run: inside an incremental global route
it stopped on the stored global routes (``RSZ-0074``), and with extracted
parasitics and placement estimates mixed it stopped with ``EST-0104``. The
stored routes predated the last repair of the global-route stage, whose
incremental session began after that repair; from acf42d2 it begins before.
