..
   ===========================================================================
   verification.rst -- test plan, cases and checks of asw
   ===========================================================================

================================
Orangewood-ASW Verification Plan
================================

1 Approach
==========

The block is checked against a bit-exact Python reference model
(``model/asw_model.py``). A generator (``model/gen_cases.py``) writes every
test case into ``tests/cases/``, with the memory image that the bench loads
and the memory contents that the model expects after each job. The
self-checking bench ``tb/asw_tb.sv`` drives the block through its ports only,
with an AXI4 memory model, an AXI4-Lite driver and the field strobe, and
compares the vector field and every projected field bit for bit.

2 Case files
============

Each case is a folder under ``tests/cases/`` that holds the files in the
following table. Hexadecimal files are read with ``$readmemh``.

=====================  =====================================================
File                   Contents
=====================  =====================================================
``memory.hex``         Memory before the first job, 256-bit words (64 hex
                       digits, byte 0 in the low bits), each run of words
                       after an ``@`` word address (byte address / 32).
                       Words not listed are zero.
``config.hex``         32-bit words: the number of field jobs F (0 to 3),
                       then the registers 0x14 to 0x50 in offset order, then
                       ``SOURCE_BASE``, ``DEST_BASE`` and ``TIME_RATIO`` of
                       each field job.
``expected.hex``       Memory after all jobs, in the same form, over the
                       vector field and every field buffer only.
``counts.hex``         32-bit words: ``CANDIDATE_COUNT`` and
                       ``CANDIDATE_SIGNATURE`` after the motion job.
``case.txt``           How the case was made (motion, sizes, seed).
=====================  =====================================================

Every field buffer is preloaded in ``memory.hex``, so pixels that no block
writes are checked too. The readable regions for the out-of-plane check are
computed by the bench from ``config.hex``.

3 Runs
======

The bench runs are listed in the following table. Each is selected by
``+test=NAME``, and a run ends with ``BENCH PASS`` or ``BENCH FAIL``.

4 Memory model
==============

The bench's memory holds the image of ``memory.hex``. In the runs without
backpressure it takes every address at once and returns the first beat of a
read burst 60 ``clk`` cycles after the address handshake, then one beat a
cycle, bursts in order. Writes are taken every cycle and each response
follows the last beat by 8 cycles. A read of any 32-byte word outside the
readable regions (Orangewood-ASW Interface, section 4.3) fails the run.
