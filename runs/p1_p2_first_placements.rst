..
   ===========================================================================
   p1_p2_first_placements.rst -- record of placement runs P1 and P2
   ===========================================================================

==========================================
Run Record P1 and P2: First Placements
==========================================

1 P1
====

The first full synthesis gave 82,880 cells with 18,201 flip-flops, against
about 42,000 cells planned before buffering. Global placement without timing
repair then reported the following lines.

.. code-block:: text

   wns max -345.6
   tns max -728664.8
   read_error$_SDFF_PN0_/SE              320.00 110612.33 -110292.33 (VIOLATED)
   -345.6  u_motion.u_min_tree.leaf_distance[0][0]$_DFF_P_/QN -> u_motion.u_min_tree.first_key[2][19]$_DFF_P_/D

Two causes were read from the paths. The minimum tree's first stage chained
key formation and two full 30-bit compare-selects in one cycle. The scan
enable reached every scan flip-flop unbuffered (a slew of 110 ns), because
it was held constant while the flow repaired the design. The scan enable is
now released during repair so that it gets a buffer tree, and the minimum
tree was restructured (run P5).

2 P2
====

With timing repair in place the worst paths moved to the field path and the
ports.

.. code-block:: text

   -227.3  u_extrapolator.issue_y_q$_SDFF_PP0_/QN -> u_extrapolator.stage1_low_q[22]$_DFF_P_/D
   -202.9  rst_n -> m_axi_rd_arvalid
   -170.1  m_axi_wr_awready -> m_axi_wr_wdata[43]$_DFF_P_/D
   -166.4  cmd_field$_SDFF_PN0_/QN -> strobes_missed[31]$_SDFF_PN0_/D
   -162.4  u_projector.stage2_half_q$_DFF_P_/QN -> u_projector.stage3_pixels_q[23]$_DFF_P_/D

The fixes that followed, each taken to the RTL:

- The extrapolator's multiply became a radix-4 form over two stages, and
  the projector's interpolation carry-save.
- The reset pin fed both the port handshake ANDs and the reset tree of about
  16,000 flip-flops, so the port paths ran through the whole tree. Each
  reset pin is now registered at the top, the units take the registered
  copy, and only the port ANDs see the raw pin.
- ``AWREADY`` reached the write data register through the master's select
  logic. The masters now select their data by registered skid flags.
- Command levels from the ``lite_clk`` domain fed the core's counters
  directly, with one ``clk`` period less the 150 ps phase window. Every
  crossing is now registered in the receiving domain before any logic.

3 Result
========

The effect is shown in the following table.

=============================  =========  =========
Path                           P2 (ps)    P3 (ps)
=============================  =========  =========
Extrapolator stage 1           -227.3     met
``rst_n`` to ``ARVALID``       -202.9     met
``AWREADY`` to write data      -170.1     met
``cmd_field`` to counter       -166.4     met
Worst of the block             -345.6     -4.0
=============================  =========  =========
