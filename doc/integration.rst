..
   ===========================================================================
   integration.rst -- notes for the controller's top level
   ===========================================================================

=================================
Orangewood-ASW Integration Notes
=================================

1 Placement
===========

``asw`` is delivered as a hard macro, placed twice in the controller, once
per eye. Its outline is 195.48 x 130.32 um (25,475.0 um2), with the origin at
the south-west corner, and the LEF abstract has exactly that size. The pins
are placed as the following table gives (release runs R3, R5 and R7, whose
floorplans are the same).

================================================  ===============================  =====
Pins                                              Edge                             Layer
================================================  ===============================  =====
``m_axi_rd_*`` (read master)                      north, west half                 M5
``m_axi_wr_*`` (write master)                     north, east half                 M5
``clk``, ``rst_n``                                north centre                     M5
``s_axil_*``, ``field_strobe``, ``lite_clk``,     west                             M4
``lite_rst_n``, ``irq``
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  south, east of the bank row      M5
``VDD``, ``VSS``                                  straps over the whole block      M9
================================================  ===============================  =====

The read and write masters face the NoC stop on the north edge. Signals use
M1 to M7 inside the block, and M8 and M9 carry its power. The abstract
obstructs M1 to M9 over the whole block, so the top level routes nothing
across it and joins its supply only at the M9 straps. The pins lie on the
die edge, and the top level must keep 2 um around the block free of cells,
as the block keeps around its own macros, so that every M4 and M5 pin can
be reached from outside.

2 Clocks
========

``lite_clk`` must be the controller's divide-by-two of the source of ``clk``.
At the block's pins it must rise 0 to 150 ps after the ``clk`` edge that it
follows, at the slow and at the fast corner, because the block times every
crossing between the two domains as a synchronous path with that window as
uncertainty between the clocks. The window holds the divider's
clock-to-output and the difference of the two feeds. The AXI4-Lite inputs and
outputs are timed against ``lite_clk`` at the block's pin, so the controller
must launch and capture them on that same divided clock.

The insertion delays of both trees, from the clock pin to the register
clock pins with the sign-off derates (5% early and late), are given in the
following table. They come from the views of release run R7
(``asw_clocks_SS.rpt`` and ``asw_clocks_FF.rpt``), each corner with its own
extraction, read after the constraints. Each sink is taken at its active
edge. The SRAM clock pins, write clocks of the register files included,
hang on the ``clk`` register tree.

========  ========  ==========  ==================  ==================
Corner    Clock     Sinks       Early (ps)          Late (ps)
                                least, mean, most   least, mean, most
========  ========  ==========  ==================  ==================
SS        clk       15,461      454, 479, 545       519, 549, 617
SS        SRAMs     18          475, 483, 500       538, 548, 563
SS        lite_clk  455         466, 474, 483       532, 542, 553
FF        clk       15,461      238, 256, 273       272, 291, 313
FF        SRAMs     18          254, 261, 271       288, 295, 306
FF        lite_clk  455         241, 245, 250       273, 278, 283
========  ========  ==========  ==================  ==================

The core skew, defined in the Orangewood-ASW Specification, section 2, is
the larger of the early and late spreads of the rising ``clk`` edge over the
``clk`` registers and every SRAM clock pin, at SS with these derates. The
views give it in their ``skew sinks`` rows: 57.2 ps late and 52.3 ps early
at SS, 40.8 and 35.0 ps at FF, within the 80 ps of the requirement. The
``clk`` register row at SS reaches 617 ps because it takes the scan lockup
latch at the falling edge that opens it (616.5 ps late, against 576.4 ps
at the latest flip-flop); the latch's rising edge lies within the skew
sinks' range. The sign-off command's clock skew figure of the same run,
93.9 ps, is of the same kind: it spreads the register clock pins without
derates and takes the latch at its falling edge.

The port budgets count from the mean arrival, which the handed-over SDC files give as numbers for
each corner: ``clk`` 548.5 ps late and 479.3 ps early at SS, 291.4 and
255.6 ps at FF; ``lite_clk`` 542.3 and 474.4 ps at SS, 278.3 and 244.7 ps at
FF. The controller's clock tree must deliver ``clk`` and ``lite_clk`` to the
block's pins so that its own registers meet these budgets with the latency
of the Liberty models.

3 Resets
========

Both resets are synchronous, active low, and must be held for at least four
cycles of their own clock. ``rst_n`` is the ARESETn of both AXI4 masters, so
the NoC stop must reset its side of both interfaces with it. ``lite_rst_n``
is the ARESETn of the AXI4-Lite slave. The inputs are budgeted at 25% of
their clock's period outside the block.

4 AXI4 tie-offs
===============

The block issues bursts of 32-byte beats with one ID and INCR addressing.
``ARSIZE`` and ``AWSIZE`` must be tied to 5, ``ARBURST`` and ``AWBURST`` to
INCR (01), and every ID, ``ARPROT``, ``AWPROT``, ``ARCACHE`` and
``AWCACHE`` to the controller's defaults. Bursts never cross a 4 KB boundary
and are at most 16 beats long. The NoC must return read data and write
responses in order.

5 Software
==========

The controller builds the half and quarter pyramid levels of both luma
frames before a motion job. It must preload each field buffer with the
latest frame's colour channel before the field job that writes it, because
the projector writes only displaced blocks and leaves every other pixel as
it was.

6 Memories
==========

Both SRAM macros have only a typical timing view, so every timing figure
through them carries a 10% derate and is an estimate. The block relies on
one property of the macros that no kit view states: read data holds while
the read enable is low. The behavioural models used for verification
implement it, and the stall of the search depends on it.

7 Power
=======

The static drop inside the block, from its M9 supply pins at SS with each
SRAM at 3 mW, is 1.51% (9.5 mV) in release run R7, against the 2.5% that the
requirements allow on each rail. Drops add along the hierarchy, so the
controller's grid may spend at most 0.99% of the supply up to the block's M9
pins, and less if the block's drop grows in a later release.

The sign-off power check gives 109.6 mW at SS for the sustained workload run
of release run R7 (final netlist, extracted parasitics), 2.2 mW of it
leakage. Its SRAM share of 88.9 mW has two sources. Each SRAM's own Liberty
view (the kit's typical-only ``fakeram_256x64`` and ``fakeregfile_128x64``)
gives internal power for the clock and pin events of the workload, 58.9 mW
for the ten macros, and the sign-off configuration then adds the 3 mW that
the requirements give each SRAM to every instance (30 mW), as the command's
power settings define ``macro_mw``. The SRAMs are therefore counted twice.
Counted as the requirements count them, at 3 mW each and nothing from their
views, the block draws 109.6 - 88.9 + 30 = 50.7 mW. The controller's power
budget should use 50.7 mW, the requirements' own basis, and keep the 58.9 mW
of the SRAM views only as a sign that the real macros' power must be taken
from their datasheet once they are chosen.

8 Scan
======

Every flip-flop is in one of eight chains, from ``scan_in[n]`` to
``scan_out[n]``. Three chains hold 1,990 flip-flops and five hold 1,989
(release run R7). Chains 0 to 6 are inverting, because the kit's scan
flip-flop has only an inverted output, and chain 7 is not. Chain 7 passes
from ``clk`` to ``lite_clk`` registers through one lockup latch, which is open
while ``clk`` is low. In shift, ``scan_en`` is 1, every clock gate is open,
both clocks run at 100 MHz in phase, and the functional inputs are held
still by the tester. Each chain was shifted through the final netlist in
simulation (``scripts/check_scan_shift.py``), and the shift mode meets setup
and hold at SS, TT and FF.

9 Estimates
===========

Several figures of the hand-off rest on estimates rather than on
characterised views:

- Both SRAM macros have only a typical timing view. Their delays carry a
  10% derate at SS and FF, and every timing figure through them is an
  estimate. The Liberty models of the block include those paths.
- Each SRAM is taken at 3 mW for power and IR drop, as the requirements
  state.
- The Liberty models are written from the extracted final database, one
  session a corner, from an SDC without the input driving cell. They hold
  the arcs of the ports with the block's own clock latency, but not the
  block's internal paths or any noise, and their setup and hold arcs are
  only as good as the SRAM views.
- Power comes from the activity of a simulation without cell delays, so
  glitch power is left out.
