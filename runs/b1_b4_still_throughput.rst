..
   ===========================================================================
   b1_b4_still_throughput.rst -- record of runs B1 to B4, throughput at rest
   ===========================================================================

================================================================
Runs B1 to B4: throughput at 20 elements where nothing moves
================================================================

1 Miss
======

Run B1 was ``make bench-elements`` at 12, 16 and 20 SAD elements on commit
442b12d, which added the case ``still``: both frames are one uniform noise
frame, so every vector is zero. At 20 elements the motion job of ``still``
took 16,635 cycles for 128 blocks, with count, signature and vectors equal
to the case files, and the run failed on the bound::

  throughput: 16635 cycles for 128 blocks, 130.0 a block at 20 SAD elements, bound 128
  FAIL  1 of 4 throughput runs at 20 SAD elements

The same case took 189.9 and 136.7 cycles a block at 12 and 16 elements,
within 213 and 160.

2 Cause
=======

With every winner at zero, the full window of a block starts two pixels
left of the block, at byte 14 or 30 of a 32-byte beat, so each of its 20
rows spans two beats and the window takes 40 beats. It is requested when
the block's half winner is known, and with the memory model's 60-cycle
latency its last row lands about 100 cycles later. At 20 elements the slot
leaves about 94 cycles from the half winner to the next full phase, and the
phase waited until the whole window had landed. Its first round, however,
reads the window rows in order at two cycles a row, which is the rate at
which two-beat rows arrive.

3 Fix
=====

Commit e04548f lets a full phase above 16 elements read its window rows as
they land. The fetch unit counts the landed rows of the next full window, a
full phase starts once the rows of its first three cycles have landed, and
the search controller gives, for each later cycle of the phase, the number
of rows that the next issued cycle reads. The stall register holds the
pipeline while a row is missing, as it already does at a phase start. At
12 and 16 elements the parameters keep the check of the whole window.

Run B2 was ``make bench-elements`` at 12, 16 and 20 elements on e04548f.
The cycles a block before and after are given in the following table.

========  =====  ==========  =====  ================  ============  ===========
Elements  Bound  RTL         noise  block_motion      workload      still
========  =====  ==========  =====  ================  ============  ===========
12        213    442b12d     189.7  189.8             189.9         189.9
12        213    e04548f     189.7  189.8             189.9         189.9
16        160    442b12d     134.1  134.3             132.0         136.7
16        160    e04548f     134.1  134.3             132.0         136.7
20        128    442b12d     125.7  125.9             123.0         130.0 (fail)
20        128    e04548f     121.2  121.3             118.6         122.0
========  =====  ==========  =====  ================  ============  ===========

The twelve runs of sign-off (``backpressure`` with two seeds,
``write_backpressure``, ``stall_phases``, ``resets``, ``stop`` and the rest)
were run by hand on the bench that B2 built at 20 elements, and all passed.
Without backpressure every full window row landed before it was read, so
only the ``backpressure`` runs reach the stall within a full phase: a copy
of e04548f that never stalls there passed the four throughput runs and
failed both ``backpressure`` runs (29 and 27 of 40 vector words wrong).
``make bench-elements`` was then given the twelve runs as well.

4 Other content
===============

Run B4 was a probe outside the bench and outside the repository: 38 frame
pairs written with the case generator's own functions into throw-away case
folders, each run by ``+test=throughput`` on the bench that B2 built at 12,
16 and 20 elements. The pairs were a flat frame (every pixel 0x80), a noise
frame smoothed by a 3x3 box filter shown twice, pans of noise and of
smoothed noise by one, two, 15, 16 and 17 pixels in x, y or both, blocks
moving by their own offsets from -1 to +1, offsets of a multiple of 4
pixels chosen by block column so that the half and the full window rows of
about 96 blocks in 128 span two beats, and a full stride of 4,096 bytes
whose rows cross a 4 KB page. Every run passed its count, signature and
vectors. At 20 elements the cycles a block lay from 118.5 to 123.6, the
most for smoothed noise panned by -16 pixels, against 128. At 16 and 12
elements the most were 136.8 and 190.0. The probe's cases are not kept, so
nothing repeats it.

5 Default build
===============

Run B3 was the function check of the default build at e04548f, as
``make test`` runs it (``signoff run signoff/asw.toml --only
lock,design,bench,coverage,mutants -j 6``). Lock, design, bench (16 of 16
items) and coverage (3 of 3) passed, and the coverage note reads "16 points
in constant functions, or in code that constants switch off, are not
counted". The mutant draw gave 24 of 30 with the same six survivors (1, 7,
11, 19, 21, 24) as sign-off run R7, and the bench figures were unchanged::

  figures: bench_block_cycles=190 bench_sad_elements=12 bench_field_1080p_cycles=3.4129e+05 bench_field_1080p_block_cycles=41.8 bench_field_1080p_ms=0.2873

``make check-rtl-equiv`` (``scripts/check_rtl_equiv.py``, Yosys) then
proved the RTL of e04548f at its defaults sequentially equivalent to that
of b1a839d, with the SRAM macros cut out at their pins::

  PASS  working tree equivalent to b1a839d at the parameter defaults: 22810 equivalence cells proven, none unproven

The same check failed on a copy whose half-window check took ``reached``
for ``passed``::

  Unproven $equiv ... \u_motion.u_fetch.ready_half_gold \u_motion.u_fetch.ready_half_gate

The layout of release 1.2 therefore stands for the RTL of e04548f, and no
layout or ECO run followed. ``make test`` synthesized and placed the RTL
of e04548f in a clean clone, and the floorplan check and the early
sign-off passed there. Gate-level simulation and the stages after
placement were not rerun on it.
