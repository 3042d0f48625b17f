..
   ===========================================================================
   c1_g3_clock_tree.rst -- record of clock tree and global route runs
   ===========================================================================

======================================================
Run Record C1 to G3: Clock Tree and Global Route
======================================================

1 Clock tree
============

The clock-tree stage takes the 18 SRAM clock pins off ``clk``, builds the
trees, hangs each SRAM pin on the nearest leaf that drives flip-flops,
balances every gated branch to the latest branch with BUFx4 delay chains,
matches the ``lite_clk`` root to the ``clk`` latency at the crossing
registers, then sources the SDC again and repairs setup and hold at SS and
FF. The runs on the P6 database are given in the following table.

======  ================================  =============  =============  ==============  =======
Run     Change                            SS setup (ps)  SS hold (ps)   FF hold (ps)    Added
======  ================================  =============  =============  ==============  =======
C1      Stock balancing, hold margin 10   -50.9          -149.0         -158.3          17,241
C2      Second balancing pass             stopped        --             --              --
C3      Fixed balancing target            -53.7          -159.3         -164.2          17,241
C4      Hold margin 5                     -76.2          -159.5         -164.2          15,583
======  ================================  =============  =============  ==============  =======

C1 left gated branches 180 ps apart, and one SRAM hung on a leaf that drove
only clock gates (``Found 11358 endpoints with hold violations``). The
branches are now balanced by delay chains, and SRAMs join only flip-flop
leaves. C2's second pass chased its own overshoot (``Skew pass 1: ... up to
669.6 ps, 743 delay buffers``) and was stopped, so the target is fixed at the
first pass. Hold repair in C1 and C3 ended with ``RSZ-0064 Unable to repair
all hold checks`` at exactly 17,241 added cells, which is a repair limit,
not convergence.

At C4 the ``clk`` flip-flops arrive between 555 and 618 ps at SS with
placement estimates (63 ps), and with the SRAM pins of window banks 4 and 5
(626 and 642 ps) the spread is 87 ps, over the 80 ps target. The
``lite_clk`` registers span 18 ps, and its crossing registers sit at
547.6 ps against 553.8 ps for ``clk``.

2 Global route
==============

G1 routed C3 with no repair and no overflow on any layer (26.8% of the
resources used, M2 and M3 at 43%), but setup fell to -132.7 ps on the fetch
unit's writes into the window banks. G3 repairs setup on the global-route
estimates and routes again incrementally, which leaves one endpoint at
-10.7 ps, a clock-gate enable in the write master. Hold repair after global
route ran over 14 minutes on 6,857 endpoints without ending, and was taken
out.

3 What stays open
=================

Hold is not met: about -160 ps at SS and FF. The worst paths are the
``s_axil_*`` inputs into the register file and the ``clk`` to ``lite_clk``
crossings, which may come from the 0 to 150 ps source-latency window of
``lite_clk``; that cause is not confirmed. Most of the 12,472 hold buffers
sit on scan hops between clock branches, where the 5% derate on about
585 ps of latency gets no common-path credit, so restitching the chains by
clock leaf after the tree is the next fix to try. Detailed routing, fill and
the GDS were not run.
