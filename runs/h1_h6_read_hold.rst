..
   ===========================================================================
   h1_h6_read_hold.rst -- record of runs H1 to H6, address holds at 20 elements
   ===========================================================================

==================================================================
Runs H1 to H6: an address hold late in a motion job at 20 elements
==================================================================

1 Miss
======

Commit c18cc7d added the ``read_hold`` jobs to the ``stall_phases`` run
(Orangewood-ASW Verification Plan, section 3.5). Run H1 was ``make
bench-elements`` at 20 SAD elements on that commit, whose RTL is that of
e04548f. The flat 64x32 job held ``ARREADY`` low for 100 cycles after each
of its last 24 handshakes. Holds after handshakes 448 to 455 of 472 ended,
and the job held after handshake 456 never did::

  flat frame, ARREADY low 100 cycles after AR handshake 455 of 472: ended in 1347 cycles, ARVALID waited 100
  ERROR: ... cycle 241547: flat frame, ARREADY low 100 cycles after AR handshake 456 of 472: still busy
         24016 cycles after MOTION_START, STATUS 00000001, STALL_CYCLES 23151, 459 AR handshakes
  FAIL  +test=stall_phases +read_hold
  FAIL  1 of 16 runs at 20 SAD elements

Every other run of H1 passed. The same run passed at 12 and 16 elements.

2 Cause
=======

The reads of a motion job closed in the cycle after the full phase of the
last block started, so that no request of a strip or current sequence that
runs past the frame outlives the job. Up to 16 elements a full phase starts
only once its whole window has landed, so its whole window has been
requested by then. Above 16 elements a full phase starts once the rows of
its first three cycles have landed (commit e04548f). A hold that delays the
later rows of the last block's full window lets the phase start while those
rows still wait for their address handshake. The reads then closed, the
rows were never requested, and the per-cycle row check stalled the phase
for ever. The job above issued three more addresses after the hold (459 of
472) and then none.

3 Fix
=====

Commit a3b7b59 keeps, above 16 elements, a flag from the start of the last
block's full phase, and closes the reads once the window context is idle
with no window waiting. No window follows the last block's full window, so
that is the cycle after its last row has been requested. At 12 and 16
elements the reads close as before, in a generate branch of their own.

The other places that could take a started full phase to mean a requested
or landed window were read in the RTL. The readiness of the next full
window and the per-cycle row check count landed rows, the marks of the
current blocks count finished reads, and the job's end waits for the read
master to be idle. None of them needed a change.

4 Runs after the fix
====================

Run H2 was ``make bench-elements`` at 12, 16 and 20 elements on a3b7b59.
Every run passed. The throughput cases kept their cycles a block, as given
in the following table.

========  =====  =========  ================  ============  =========
Elements  Bound  ``noise``  ``block_motion``  ``workload``  ``still``
========  =====  =========  ================  ============  =========
12        213    189.7      189.8             189.9         189.9
16        160    134.1      134.3             132.0         136.7
20        128    121.2      121.3             118.6         122.0
========  =====  =========  ================  ============  =========

At 20 elements all 58 ``read_hold`` jobs ended, and every held job
repeated its unheld job's count, signature and vectors. The 48 held and
eight one-block jobs took 1,283 to 4,621 cycles, and the flat job held
after handshake 456 ended in 1,344 cycles.

Run H3 was a probe outside the bench and outside the repository, on a copy
of the bench at a3b7b59 built at 20 elements, with the ``read_hold`` jobs
widened and the check that ``ARVALID`` met the hold left out. It held
``ARREADY`` for 56, 60, 200, 1,000 and 5,000 cycles after each of the last
40 handshakes of the flat and the 128x48 noise jobs (400 jobs), for 100
cycles after each of the last 300 of the 7,403 handshakes of the whole
``noise`` case, and ran 48 one-block jobs under ``ARREADY`` spells. All 748
jobs ended, and every held job repeated its unheld job (``BENCH PASS``,
47,103 checks, 6.28 million cycles). A second build of the probe held
``ARREADY`` for 100 cycles after each of the last 40 handshakes of a flat
128x48 job and the last 300 of a flat 256x128 job, and all 340 jobs ended
as their unheld jobs. The same probe built on the RTL of c18cc7d stopped at
the flat 128x48 job held after handshake 1400 of 1416, still busy 32,016
cycles after its start.

Run H4 was ``signoff run signoff/asw.toml --only
lock,design,bench,coverage,mutants -j 6`` at a3b7b59, the function check of
the default build. Lock, design, bench and coverage passed (99.0% of lines,
97.8% of branches), and the mutant check drew the same 30 mutants with the
same six survivors (1, 7, 11, 19, 21, 24) as R7, so it stays open on its
pending row. The twelve runs took 16.4 s of simulation.

Run H5 was ``make check-rtl-equiv`` at a3b7b59. The RTL at its defaults is
sequentially equivalent to that of b1a839d, the RTL of release 1.2 (22,810
equivalence cells proven, none unproven), and to that of 0d5937e, the
commit before the fix (22,870). The default build's logic is therefore
unchanged, and no layout run was made.

Run H6 was ``make synth`` and then ``signoff run signoff/asw.toml --only
gatesim -j 4`` at a3b7b59. All twelve runs passed on the synthesized
netlist from the four starts. Its part on the final netlist failed, because
the build folder held no final database.

5 Not checked
=============

The ``read_hold`` jobs have not run on a final netlist. The holds rest on
two frames in which they reach the hang at 20 elements (Orangewood-ASW
Verification Plan, section 9), and at 20 elements nothing has been laid
out.
