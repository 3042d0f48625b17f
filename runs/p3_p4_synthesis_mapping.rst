..
   ===========================================================================
   p3_p4_synthesis_mapping.rst -- record of placement runs P3 and P4
   ===========================================================================

==================================================
Run Record P3 and P4: Synthesis Mapping and Repair
==================================================

1 P3
====

With the RTL fixes of P2, placement reached a WNS of -4.0 ps over 6
endpoints.

.. code-block:: text

   -4.0  u_motion.u_sad_array.g_current[0].current_register[8]$_DFF_P_/QN -> u_motion.u_sad_array.g_element[4].u_element.pair_sum[0][7]$_DFF_P_/D
   -2.4  u_motion.u_fetch.multiply_stride[2]$_DFF_P_/QN -> u_motion.u_fetch.product_high[16]$_DFF_P_/D
   -0.6  m_axi_wr_awready -> u_axi_write.write_idle$_SDFF_PN1_/D

2 P4
====

Synthesis now maps adders to Kogge-Stone prefix trees, and ABC only maps
cells, leaving buffering and sizing to the repair after placement. Every
flip-flop maps to a cell with a scan twin, and the scan swap and stitching
run before the outline is sized, so the 56% starting utilization counts the
scan flip-flops (review finding DR-15). The core became 196.02 x 130.68 um.
Before timing repair the worst path was -14.4 ps, and after it -0.5 ps
(``m_axi_wr_awready`` to ``u_axi_write.write_idle``), with 68,132 cells and
57.7% utilization.

The remaining port path is an AXI4 input that passes through logic before
its first register, against the plan's rule that every AXI4 port is
registered at the north edge. It has +0.4 ps in P5 and is listed as a
weakness until it is registered.
