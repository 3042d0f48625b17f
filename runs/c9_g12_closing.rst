..
   ===========================================================================
   c9_g12_closing.rst -- record of the runs that followed the first sign-off
   ===========================================================================

======================================================
Run Record C9 to G12: Closing after the First Sign-off
======================================================

1 Changes
=========

Each run took up the misses of run R1 that the flow could fix. C9 added
repair after the scan restitch and kept each chain's port buffer, and moved
the global-route stage's incremental session ahead of its repair, which
also repairs hold there. C10 added the cap of six cut rows on the via stacks
from M5 to M8. C11 added the placement of clock buffers, and C12 is the RTL
change of commit 2fc8a2c. C9 was stopped during detailed routing once C10
held all its changes. C10 stopped at the end of its clock-tree stage with a
Tcl error, because its script was edited while it ran, and C11 held all its
changes.

2 Clock buffers
===============

After R1 the flip-flops behind the crossbar's output clock gate arrived 60
to 80 ps after the rest. The tree builder had placed buffers of the gated
trees far from their loads, as listed below from the routed database of R1
(distance from the buffer to the centre of its loads):

::

  90.6 um  13 loads  clkbuf_3_2_0_u_motion.u_bank_xbar.output_clk
  85.2 um   6 loads  clkbuf_4_0_0_u_motion.u_min_tree.g_sum_level[1].level_clk
  61.3 um   8 loads  clkbuf_3_3_0_u_motion.u_bank_xbar.output_clk
  50.5 um  10 loads  clkbuf_3_3__f_u_motion.u_min_tree.best_clk

From C11 every clock buffer is moved to the centre of its loads right after
the tree is built, six passes so that each parent follows its children, and
then legalized. The clock-tree stage then met hold at both corners for the
first time, with half the hold buffers of C8.

3 AWREADY
=========

After global route of C11 the only setup misses were from
``m_axi_wr_awready`` into the enables of the write master's W clock gates:

::

  -29.7  port  u_axi_write.u_w_skid_gate     m_axi_wr_awready -> u_axi_write.u_w_skid_gate.u_icg/ENA
  -21.4  port  u_axi_write.u_w_data_gate     m_axi_wr_awready -> u_axi_write.u_w_data_gate.u_icg/ENA
  -14.8  port  u_axi_write.u_w_control_gate  m_axi_wr_awready -> u_axi_write.u_w_control_gate.u_icg/ENA

The input arrives 40% of the period after the mean clock arrival, and a
clock gate's check is against its own clock pin, which is earlier than the
flip-flops'. A burst's first beat could rise in the cycle that its address
loaded, which put AWREADY in front of those enables. From commit 2fc8a2c the
first beat waits for the next cycle. All twelve bench runs pass, with 190
cycles a block as before.

4 Results
=========

The results of the clock-tree and global-route stages are given in the
following table, at SS and FF, after repair.

======  ==============  ==========  ==========  ==========  ============  =======  =========
Run     Stage           SS setup    SS hold     FF hold     Hold buffers  Added    Cells
======  ==============  ==========  ==========  ==========  ============  =======  =========
C8      clock tree      -8.1        -12.2       -5.8        4,277         7,421    70,886
C11     clock tree      -0.5        +7.5        +2.3        3,853         6,674    70,139
C12     clock tree      -6.5        +9.7        +2.2        1,975         8,048    71,465
G4      global route    -11.0       -21.9       -38.1       --            65       70,951
G11     global route    -29.7       +8.4        +5.0        --            234      70,373
G12     global route    -2.5        +10.0       +1.9        --            334      71,799
======  ==============  ==========  ==========  ==========  ============  =======  =========

Global route had no overflow in any of these runs.
