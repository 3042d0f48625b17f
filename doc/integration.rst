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
per eye. Its AXI4 master pins are on the north edge, with the read master in
the west half and the write master in the east half, because the NoC stop
sits beside the block. The AXI4-Lite pins, the field strobe, ``lite_clk``,
``lite_rst_n`` and ``irq`` are on the west edge, ``clk`` and ``rst_n`` at the
north centre, and the scan ports on the south edge. Signals use M1 to M7
inside the block. M8 and M9 carry its power, and its supply pins are its M9
straps.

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

The static drop inside the block, from its M9 supply pins, is at most 2.5%
on each rail at SS, with each SRAM at 3 mW. The drop of the controller's own
grid up to those pins adds to it and must be budgeted by the controller.
