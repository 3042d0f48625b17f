..
   ===========================================================================
   c5_g4_hold.rst -- record of the hold runs at the clock tree
   ===========================================================================

====================================================
Run Record C5 to G4: Hold at the Clock Tree
====================================================

1 Cause
=======

Runs C1 to G3 ended with hold at about -160 ps and 12,472 hold buffers.
Timing the P6 placement again with ideal clocks showed where the 160 ps came
from. Every AXI4-Lite input failed hold by about 145 ps at FF, with no clock
tree at all:

::

   0.0    0.0   clock lite_clk (rise edge)
   0.0    0.0   clock network delay (ideal)
  15.7          data arrival time (s_axil_wdata[11])
 150.0  150.0   clock network delay (ideal)
   8.0  158.0   clock uncertainty
       -145.0   slack (VIOLATED)

The 0 to 150 ps lag of ``lite_clk`` behind ``clk`` was given as a source
latency range on ``lite_clk``. OpenSTA then launches with the early end and
captures with the late end on every ``lite_clk`` path, inputs and outputs
included, although the lag moves the whole ``lite_clk`` domain at once. The
constraint now carries the lag only between the two clocks, as uncertainty:
158 ps on ``clk`` to ``lite_clk`` hold and 175 ps on ``lite_clk`` to ``clk``
setup. With it, 79 endpoints failed hold at placement instead of thousands:
41 ``clk`` to ``lite_clk`` crossings, which need the lag's 150 ps as real
delay, and the SRAM inputs, which need 58 ps of hold.

The second cause was the scan chains. They were stitched by placement before
the tree existed, so 13,281 of their hops joined flip-flops on different
clock leaves. Such a hop has about 600 ps of clock path below the point where
the two leaves part, and the 5% derate on both sides of it exceeds the
clock-to-output of the launching flop.

2 Runs
======

Each run starts from the same placement (63,465 cells, setup +6.9 ps with
ideal clocks). The results of the clock-tree stage are given in the following
table, at SS and FF with placement parasitics, after repair.

======  ==============================================  =========  ============  ===========  ===========  =======
Run     Change                                          Hold ends  Hold buffers  SS setup     Hold SS/FF   Added
======  ==============================================  =========  ============  ===========  ===========  =======
C4      As committed before (source latency window)     11,358     12,472        -76.2        -160/-164    15,583
C5      Lag as uncertainty; chains by leaf, nearest     3,234      7,511         -79.2        -12.4/-5.9   10,616
C6      False path from the lockup latch                --         --            stopped      --           --
C7      Chains in tree order; SRAM clock buffers;       1,459      4,280         -8.9         -12.2/-5.8   7,423
        lockup latch beside its load
C8      Lockup latch moved ahead of the balancing       1,453      4,277         -8.1         -12.2/-5.8   7,421
======  ==============================================  =========  ============  ===========  ===========  =======

"Hold ends" counts the failing hold endpoints that repair found. In C5 the
worst setup path was the scan path from the lockup latch into the first
``lite_clk`` flop, which starts on the falling edge of ``clk`` and has half a
period. The latch was clocked behind a projector clock gate at 675 ps and sat
across the die from its load:

::

  1936.0 v scan_lockup_7/CLK (DLLx1_ASAP7_75t_L)
  2112.5 ^ scan_lockup_7/Q (DLLx1_ASAP7_75t_L)
  2202.5 ^ u_regs.g_config[13].g_byte[1].g_used.byte_q[2]$_DFF_P_/SI
  -112.6   slack (VIOLATED)

C6 cut that path in ``func`` with a false path, since the scan input is
sampled only while ``scan_en`` is 1. The stage stopped on it, because the
scan input was then an unconstrained endpoint, which sign-off's
``constrained`` check also fails. The cut was taken out again, and from C7 on
the latch is placed beside its load and clocked from the nearest ``clk`` leaf
that drives flip-flops. In C7 that leaf was taken after the balancing chains
had been added, which left the latch at 243 ps. C8 moves the latch before the
balancing, so it gets the same chain as the flip-flops of its leaf.

In C5 the bank writes from the fetch unit missed setup by up to 60 ps. The
SRAM clock pins hung directly on a leaf up to 40 um away and arrived late
with a 243 ps edge. From C7 each SRAM clock pin has a BUFx8 of its own beside
the pin, driven from the net above the nearest leaf.

Ordering the chains by leaf brought the hops between leaves from 13,281 to
2,409 in every run. Ordering the leaves by their position in the tree (C7),
in place of the nearest leaf, left the count the same but brought the hops
between leaves of different parents to 614 and halved the hold buffers.

3 Global route
==============

G4 is the global route of C8. It has no overflow (26.8% of resources used)
and, after setup repair on the routed estimates, the results below. The worst
setup paths run from ``m_axi_wr_awready`` into the enables of two clock gates
in the write master (-11.0 and -7.3 ps), which the plan's rule of registered
AXI4 ports would remove.

======  ==========  ==========  ==========  ==========  =========
Run     SS setup    SS TNS      SS hold     FF hold     Cells
======  ==========  ==========  ==========  ==========  =========
G3      -10.7       -10.7       --          -164        79,110
G4      -11.0       -19.1       -21.9       -38.1       70,951
======  ==========  ==========  ==========  ==========  =========

Hold at global route is worse than at the clock tree, since the routed
estimates differ from the placement ones. It is repaired on the extracted
routed design, in the ECO stage.
