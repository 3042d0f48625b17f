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
compares the vector field and every projected field bit for bit. A whole
1920x1080 field is compared through one signature a line (section 3.2).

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

The case ``field_1080p`` holds one field job on a whole 1920x1080 frame and
no motion job. Its source plane and the preload of its field buffer are
about 2 MB each, so they are not kept as files. The bench builds both in the
memory model from a formula before the job, and the case holds the files in
the following table.

=====================  =====================================================
File                   Contents
=====================  =====================================================
``memory.hex``         The vector field alone, 2,040 words.
``config.hex``         As above with F = 1, followed by the seed of the
                       source plane and the seed of the preload.
``lines.hex``          The signature of each line of the projected field,
                       1,080 32-bit words from line 0.
``case.txt``           The recipe of the vector field and the memory layout.
=====================  =====================================================

Pixel (x, y) of a formula plane with seed s is bits 31:24 of the 32-bit hash
lowbias32 of ``s ^ {y[15:0], x[15:0]}``, which is computed modulo 2^32 as
``v ^= v >> 16``, ``v *= 7FEB352Dh``, ``v ^= v >> 15``, ``v *= 846CA68Bh``,
``v ^= v >> 16``. The signature of a line is the 32-bit FNV-1a of its 1,920
bytes from x = 0, with the offset basis 811C9DC5h and the prime 01000193h.
Each step of FNV-1a is a bijection of the state for a given byte, so one
wrong byte in a line always changes its signature. Two or more wrong bytes
in one line escape with a probability of about 2^-32.

3 Runs
======

The bench runs are listed in the following table. Each is selected by
``+test=NAME``, and a run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every
run also makes the checks of section 6. Sign-off allows twelve runs, so the
error responses share the ``stop`` run, the register map checks and both
reset sequences share the ``resets`` run, and the ``ARREADY`` holds share
the ``stall_phases`` run. The last column names the review
finding that the run covers (Orangewood-ASW Design Review).

==============================  ===============  ==========================================================  ============
Run                             Case             Checks                                                      Finding
==============================  ===============  ==========================================================  ============
``+test=workload``              ``workload``     Motion job and three field jobs started by strobes, with    DR-01,
                                                 no backpressure. Vectors, fields, count and signature are   DR-02, DR-03
                                                 bit-exact. Prints the motion figures of section 3.1.
``+test=field_1080p``           ``field_1080p``  One field job of 8,160 blocks on a whole 1920x1080 frame,   DR-09, SR-5
                                                 started by ``FIELD_ARM`` and a strobe, with no
                                                 backpressure. The signature of each of the 1,080 lines
                                                 written equals ``lines.hex`` (section 3.2), and no read
                                                 or write leaves the vector field, the source plane or
                                                 the field buffer. Prints the field figures of section
                                                 3.1.
``+test=backpressure +seed=1``  ``workload``     As ``workload`` under random read backpressure (section     DR-05
                                                 5.1). ``STALL_CYCLES`` and ``STALL_EVENTS`` are not zero.
                                                 Prints the stalls and the candidate check (section 3.3).
``+test=backpressure +seed=2``  ``workload``     The same with another draw.                                 DR-05
``+test=write_backpressure``    ``workload``     Motion job with ``AWREADY`` and ``WREADY`` held low from    SR-2
                                                 its start for three block rows of 160 cycles a block and
                                                 500 cycles more, then released. A second motion job with
                                                 ``AWREADY`` alone held as long, so that the beats of a
                                                 vector row are taken while its address waits. The three
                                                 field jobs under random ``AWREADY`` and ``WREADY``, the
                                                 last with slow write responses (section 3.6). Vectors and
                                                 fields are bit-exact, and each of the last two parts
                                                 fails unless ``AWVALID`` waited with its burst's data
                                                 already taken.
``+test=stall_phases``          ``small``        A reference motion job, then 136 motion jobs with one       DR-05
``+read_hold``                                   R-channel gap each, of 150 to 270 cycles at 16 elements,
                                                 scaled by 16 over the element count. Each gap starts
                                                 one cycle later than the last, from a third of the
                                                 reference job on, so the gaps start across more than one
                                                 slot. Each gap must raise ``STALL_CYCLES``. Count,
                                                 signature and vectors are checked after every job.
                                                 Then, after a reset of both domains, the ``ARREADY``
                                                 holds of section 3.5 (``+test=read_hold`` runs them
                                                 alone).
``+test=resets``                ``small``        Two sequences, each from a reset of both domains. First     DR-04,
                                                 ``rst_n`` alone for 8 to 12 cycles: in a motion job with    DR-06,
                                                 ``ARVALID`` waiting and read bursts owed, in a stall, in a  DR-07, SR-3
                                                 field job with a write waiting, and with every unit idle.
                                                 A write is offered in the first ``lite_clk`` cycle of each
                                                 reset and a read in the first cycle after it. ``STATUS``,
                                                 the counters and the events clear, a waiting strobe is
                                                 lost, and a ``MOTION_START`` written during the reset runs
                                                 after it. Then the register map, byte strobes included
                                                 (section 6.3), and ``lite_rst_n`` alone in a motion job
                                                 and in a field job, with a write and a read offered across
                                                 its first edge and a read in the first cycle after it. The
                                                 registers read their reset values, ``irq`` falls, an armed
                                                 field job is disarmed, and the running job ends bit-exact
                                                 with its done event. A strobe first sampled 2 to 5 cycles
                                                 after ``rst_n`` rises starts the field job armed before
                                                 the reset. ``lite_rst_n`` starts in each ``clk`` cycle
                                                 from 6 before to 1 after the last B response of a motion
                                                 job with a second ``MOTION_START`` waiting, at B latencies
                                                 of 8 and 9, and 0 to 6 cycles before a strobe with
                                                 ``FIELD_ARM`` waiting. The waiting job must run whole on
                                                 its configuration or not at all. Every other job is
                                                 bit-exact.
``+test=stop``                  ``small``        ``STOP`` while idle, in a motion job with read bursts owed  DR-04
                                                 and a write burst open, and in a field job with a write
                                                 burst open. SLVERR and DECERR on a read beat and on a
                                                 write response, in both kinds of job. ``STOPPING`` is read
                                                 while a stop drains, each job ends with ``STOPPED`` (and
                                                 ``READ_ERROR`` or ``WRITE_ERROR``), and the job after it
                                                 is bit-exact. A stopped motion job keeps a
                                                 ``CANDIDATE_COUNT`` no lower than before the stop, and a
                                                 stopped or failed field job leaves the six motion counters
                                                 unchanged.
``+test=strobes``               ``workload``     Every row of the strobe table (Orangewood-ASW Interface,    none
                                                 section 4.7) with ``STROBES_MISSED`` and
                                                 ``STROBE_MISSED``, a waiting strobe taken before a waiting
                                                 ``MOTION_START``, and field configuration written during a
                                                 job used by the next job only. The case is moved up by
                                                 8008_0000h, so field rows that cross a 4 KB page carry
                                                 address bits 19 and 31.
``+test=odd_height``            ``odd_height``   A frame of 72 lines, with the whole case moved up by        DR-09, SR-5
                                                 8006_0000h in memory, so that address bit 31 is used and
                                                 the field buffer crosses a 512 KB boundary. Every job is
                                                 bit-exact, with no read outside the planes and no write
                                                 below line 71. Then motion jobs at any address on frames
                                                 of 0x0, 0x32, 64x0, 16x16 and one block row of 7, 15, 510
                                                 and 255 blocks, whose vectors are undefined. Each must end
                                                 within 400 cycles a block plus 8,000 with the burst rules
                                                 kept, and the case's motion job is then bit-exact again.
``+test=shift``                 ``shift``        Interior vectors are (+32, +16), and the field is computed  SR-1
                                                 in the bench from that motion and the source plane,
                                                 uncovered pixels included. Six more field jobs at the time
                                                 ratios of section 5.2. The left 96 columns as a frame of
                                                 its own, whose vector rows end inside a 32-byte word:
                                                 count, interior vectors, write strobes and the computed
                                                 field.
``+test=diverging``             ``diverging``    The field is computed in the bench, and the uncovered       SR-4
                                                 columns keep the preloaded pattern. Six more field jobs at
                                                 the time ratios of section 5.2. Both luma frames filled
                                                 with one value, so every candidate ties: every vector and
                                                 cost is zero, and the signature is computed in the bench.
==============================  ===============  ==========================================================  ============

The run times of the RTL are given in the following table. Each is the
figure ``rtl_simulation_s`` of the bench check, or the wall time that
Verilator prints in a run's log. The times at commit 893cc50 come from
``signoff run signoff/asw.toml --only design,bench -j 2``, and the time
before ``field_1080p`` from ``signoff run signoff/asw.toml --only
design,bench,coverage,mutants -j 3`` on a copy of commit 48e1074. The second
time of all twelve comes from ``signoff run signoff/asw.toml --only
design,bench,coverage,mutants -j 2`` at commit 893cc50. The machine was
shared with two place-and-route runs, so the times vary with its load.
``field_1080p`` took 10.9 s and 8.8 s in these two checks, and 8.9 s when it
was run alone from its ``.cmd`` file with ``+corrupt_pixel`` added (section
3.2). The time at commit a3b7b59 comes from ``signoff run signoff/asw.toml
--only lock,design,bench,coverage,mutants -j 6`` (run H4), and the wall time
of ``stall_phases +read_hold`` alone from the log of run H2 at 12 elements.
The times at commits 587faf4 and 4dd6e30, before and after the byte strobe
checks of ``resets`` and the address holds of ``write_backpressure``, come
from ``signoff run signoff/asw.toml --only bench -j 4``, and the time of
each of those two runs alone is the middle of three wall times of its
``.cmd`` file. Over these commits ``resets`` grew from 73,934 to 76,788
``clk`` cycles and ``write_backpressure`` from 27,246 to 77,214.
The netlist times are given in section 8.

====================================  ==========  ==========================
Runs                                  Time (s)    Commit
====================================  ==========  ==========================
All twelve, before ``field_1080p``    18.2        48e1074
All twelve                            29.7        893cc50
All twelve, second time               24.6        893cc50
``field_1080p`` alone                 10.9        893cc50
``stall_phases`` alone                6.7         893cc50
All twelve, with ``read_hold``        16.4        a3b7b59
``stall_phases +read_hold`` alone     4.8         a3b7b59
All twelve                            20.9        587faf4
``resets`` alone                      0.95        587faf4
``write_backpressure`` alone          0.42        587faf4
All twelve                            21.1        4dd6e30
``resets`` alone                      1.00        4dd6e30
``write_backpressure`` alone          1.62        4dd6e30
====================================  ==========  ==========================

3.1 Throughput figures
----------------------

The ``workload`` run prints the motion figures and the ``field_1080p`` run
the field figures, as listed in the following table. Sign-off takes each
``FIGURE NAME`` line as the figure ``bench_NAME``, and each name is printed
by one run only. The goal ``block_cycles_at_16`` (``bench_block_cycles``
times ``bench_sad_elements`` over 16, at most 160) is judged by the goals
check. The field figures have no bound and fail nothing.

======================================  =========================================================
Line                                    Value
======================================  =========================================================
``FIGURE block_cycles``                 ``MOTION_CYCLES`` of ``workload`` over its 128 blocks,
                                        rounded up
``FIGURE sad_elements``                 ``SAD_ELEMENTS``, from ``BUILD``
``block cycles:``                       The same cycles a block, and scaled to 16 elements
                                        against 160
``field cycles:``                       The largest ``FIELD_CYCLES`` of the three field jobs of
                                        ``workload`` over its 128 blocks, rounded up
``FIGURE field_1080p_cycles``           ``FIELD_CYCLES`` of the ``field_1080p`` job
``FIGURE field_1080p_block_cycles``     The same over 8,160 blocks, to one decimal
``FIGURE field_1080p_ms``               The same at 1.188 GHz, in ms, to four decimals
======================================  =========================================================

A 1920x1080 field holds 120 by 68 blocks of 16x16, the last block row being
cut at line 1079, so 8,160 blocks. The ``field_1080p`` job projects all of
them, and ``FIELD_CYCLES`` runs from the strobe to ``FIELD_DONE``, so the
first read latency and the fill and drain of the projector are counted once
and nothing is scaled. ``FIELD_CYCLES`` is checked against the cycles from
the strobe to ``irq`` (section 6.4).

The figures of the RTL at commit 893cc50 are given in the following table,
from ``signoff run signoff/asw.toml --only design,bench -j 2``. The goal
follows from ``block_cycles`` and ``sad_elements``.

=================================  ===========  ===========================
Figure                             Value        Requirement
=================================  ===========  ===========================
``field_1080p_cycles``             341,294      (341,303 from the strobe
                                                to ``irq``)
``field_1080p_block_cycles``       41.8
``field_1080p_ms``                 0.2873       0.22 planned
``workload`` field cycles          43           (5,404 over 128 blocks)
``block_cycles``                   190          at 12 elements
``block_cycles_at_16``             142.5        at most 160
=================================  ===========  ===========================

Before ``field_1080p`` existed, the ``workload`` run scaled its 43 cycles a
block to 8,160 blocks and gave 0.2954 ms. That estimate rounded 42.2 cycles
up to 43 and counted the start and end of a 128-block job 64 times, so it
lay 0.0081 ms above the measured figure.

3.2 Whole-field projection
--------------------------

The ``field_1080p`` run loads its case, builds the source plane at
``SOURCE_BASE`` and the preload at ``DEST_BASE`` from their seeds (section
2), and gives the memory model one readable region for the vector field,
one for the source plane and one writable region for the field buffer. After
the reset and the register checks it configures the block, arms the field
job, raises the strobe and waits for ``FIELD_DONE`` with the checks of
section 6.4. It then computes the signature of each of the 1,080 lines of
the field buffer and compares it with ``lines.hex``, printing the first six
lines that differ. The memory model keeps its defaults (section 4) and
applies no backpressure. The vector field of the case is described in its
``case.txt``.

The comparison was seen to fail once. ``+corrupt_pixel=X,Y``, which no run
of the set uses, inverts the byte of field pixel (X, Y) in the memory model
after the job and before the comparison. The bench of commit 893cc50, run
as the ``.cmd`` file of the ``field_1080p`` log with ``+corrupt_pixel=1000,540``
added, ended as follows.

::

    NOTE: cycle 342065: field pixel (1000, 540) at 804fd5e8 inverted
      line 540: signature e4f31f5b, lines.hex gives 0e1057f4
    ERROR: 288018459 cycle 342065: 1080p field job: 1 of 1080 line signatures differ from lines.hex
    test field_1080p: 1083 checks, 72 register accesses, 1 errors, 342084 clk cycles
    BENCH FAIL

3.3 Stalls and candidates under backpressure
--------------------------------------------

Each ``backpressure`` run prints the stall counters of the motion job, its
cycles and its candidate count and signature against ``counts.hex``, then
the words compared for the vector field and for each field buffer. A stall
that never ended would hold the job past its time-out, and a lost or
repeated candidate would change the count or the signature, so either fails
the run. The lines of seed 1 read as follows.

::

    motion job: vector field: 40 words match expected.hex at cycle 43263
    candidates: count 43392 and signature c1e9cc97 equal counts.hex (128 blocks of 339)
    backpressure seed 1: 189 stalls of 18396 cycles in all resumed, motion job 42511 cycles (333 a block)
    field job 0: field buffer 0: 1280 words match expected.hex at cycle 59063

Both seeds at commit c1b9388 gave the results in the following table. The
count is 339 times 128 blocks in both, with the signature of the model.

======  ======  ==============  =============  ============  ===========  ======================
Seed    Stalls  Stalled cycles  Motion cycles  Count         Signature    Words bit-exact
======  ======  ==============  =============  ============  ===========  ======================
1       189     18,396          42,511         43,392        c1e9cc97     40 vector, 3 x 1,280
2       184     18,420          42,535         43,392        c1e9cc97     40 vector, 3 x 1,280
======  ======  ==============  =============  ============  ===========  ======================

The candidate line was seen to fail once, on a copy of the case whose
``counts.hex`` gives the signature c1e9cc96: the run printed the count and
signature against those of the file and ended with ``BENCH FAIL``.

3.4 Other element counts
------------------------

Sign-off builds the bench at the ``SAD_ELEMENTS`` default of ``rtl/asw.sv``
only. ``make bench-elements ELEMENTS=N`` builds it in
``build/bench_elements_N/`` on a copy of ``rtl/asw.sv`` whose default is N,
and runs ``+test=throughput`` on the cases ``noise``, ``block_motion``,
``workload`` and ``still``, then the twelve runs of sign-off on the same
bench, each of which must pass as it does at the default. The throughput
run is not one of the twelve. Its motion job, with the memory model's defaults and no backpressure, must take at most
160 cycles a block scaled by 16 over N and rounded down (213 at 12, 160 at
16 and 128 at 20), and its count, signature and vectors must equal the case
files. In ``noise`` the two frames are unrelated uniform noise, and in
``block_motion`` each block of a noise texture moves by its own offset, so
the winners and the windows fetched after them spread over the whole reach.
In ``still`` both frames are one uniform noise frame, so nothing moves and
every vector is zero. Every full window row at a block's own position then
starts two pixels left of the block and, away from the left and right edges
of the frame, spans two 32-byte beats, which is the largest full window
fetch of the read traffic (Orangewood-ASW Block Specification, section 4.4).
The target builds for about three minutes with six cores and runs for less
than a minute, and it is not part of ``make test``.

At commits e04548f and a3b7b59 the target gave the cycles a block in the
following table (runs B2 and H2), and every run passed with count,
signature and vectors equal to the case files.

========  =====  =========  ================  ============  =========
Elements  Bound  ``noise``  ``block_motion``  ``workload``  ``still``
========  =====  =========  ================  ============  =========
12        213    189.7      189.8             189.9         189.9
16        160    134.1      134.3             132.0         136.7
20        128    121.2      121.3             118.6         122.0
========  =====  =========  ================  ============  =========

At commit 4dd6e30, whose bench adds the byte strobe checks and the address
holds of the ``write_backpressure`` run, the target gave the same cycles a
block at 16 and 20 elements, and all twelve runs passed at both counts.

The target was seen to fail on the RTL of commit 442b12d, whose full phase
waited for its whole window, with 130.0 cycles a block on ``still`` at 20
elements.

3.5 Address holds late in a motion job
--------------------------------------

The ``read_hold`` part of the ``stall_phases`` run holds ``ARREADY`` low
for 100 cycles from the edge after one AR handshake of a motion job. The
memory model otherwise keeps its defaults, with the first R beat 60 cycles
after the address handshake and ``BVALID`` 8 cycles after the last W beat.
An unheld job first gives the handshake count N and the vectors,
``CANDIDATE_COUNT`` and ``CANDIDATE_SIGNATURE`` that every held job must
repeat. The held jobs start the hold after each of the handshakes N-24 to
N-1, which request the last block's full window at 12, 16 and 20 elements.
The jobs are listed in the following table.

====================================  ==========================  =============================================
Frames                                Jobs                        Checks
====================================  ==========================  =============================================
Flat 64x32 pair (case ``small``,      One unheld, 24 held         Unheld: every vector zero and the signature
luma 80h)                                                         of a flat pair. Held: as the unheld job
Noise 128x48 (case ``noise`` cut to   One unheld, 24 held         Held: as the unheld job
that size)
16x16 and 16x1, outside the frame     Eight, under ``ARREADY``    The job ends with ``MOTION_DONE`` alone
ranges                                spells of 2 high and 40
                                      low or 5 high and 200 low
                                      cycles on average, read
                                      latency 20 to 200 cycles
====================================  ==========================  =============================================

A job must end within 500 cycles a block plus 20,000, or 50,000 cycles for
a frame of one block. A held job must end with ``MOTION_DONE`` alone, no
transfer outstanding and the right ``READ_BEATS``. The vector field is
filled with a pattern that no vector entry can hold before every job, so a
vector row that a job fails to write shows as a mismatch, and a hold that
no ``ARVALID`` meets fails the run.

At 20 elements on the RTL of commit e04548f, whose reads closed as soon as
the last block's full phase started, the flat job held after handshake 456
of 472 did not end (run H1). From commit a3b7b59 every job ends at 12, 16
and 20 elements with the vectors of the unheld job (run H2).

3.6 Write data ahead of its address
-----------------------------------

A write burst's beats can be taken before its address, as AXI4 allows
(Orangewood-ASW Interface, section 2.3). The ``write_backpressure`` run
makes this happen in three parts, given in the following table, each on
the ``workload`` case. The second and third parts fail unless the memory
model counted a cycle in which ``AWVALID`` waited with its burst's beats all
taken (section 4). A burst whose ``AWLEN`` differs from its beats fails the
burst end check of section 6.1.

====================  ==========================================  ==========================================
Part                  Stimulus                                    Effect
====================  ==========================================  ==========================================
Both READYs held      ``AWREADY`` and ``WREADY`` low for 8,180    The search waits for a vector bank
                      cycles from the motion job's start
``AWREADY`` held      ``AWREADY`` alone low for 8,180 cycles      Each vector row of four beats is taken
                      from the second motion job's start          while its address waits, and the next
                                                                  row's address waits behind it
Field jobs            ``AWREADY`` low in 50% and ``WREADY`` in    Bursts of one and two beats wait behind
                      20% of cycles, responses of the last job    each other, and with slow responses many
                      400 cycles after its last beat              bursts are owed a response at once
====================  ==========================================  ==========================================

Vectors and fields are compared with ``expected.hex`` after every job.

4 Memory model
==============

The bench's memory holds the image of ``memory.hex``, and in the
``field_1080p`` run also the two planes that the bench builds (section 2).
In the runs without backpressure it takes every address at once and returns
the first beat of a read burst 60 ``clk`` cycles after the address
handshake, then one beat a cycle, bursts in order. Writes are taken every
cycle and each response follows the last beat by 8 cycles. A read of any
32-byte word outside the readable regions (Orangewood-ASW Interface, section
4.3) fails the run. The model also counts the cycles in which ``AWVALID``
waits while every beat of its burst has already been taken.

5 Stimulus
==========

5.1 Backpressure and faults
---------------------------

The memory model can hold back its READY outputs and its read data, and can
return error responses. The settings that the runs use are given in the
following table. Random draws come from a generator seeded by ``+seed`` or
by a fixed value of the run, so a run repeats exactly.

==================  ========================  ======================================================
Setting             Runs                      Value
==================  ========================  ======================================================
Read latency        ``backpressure``          60 cycles plus a draw of 0 to 199, bursts in order
``ARREADY`` low     ``backpressure``          30% of cycles
No new R beat       ``backpressure``          30% of cycles
One R gap           ``stall_phases``          150 to 270 cycles
One R gap           ``resets``                3,000 cycles, ended by the reset
``ARREADY`` low     ``resets``                Spells of 30 cycles until ``ARVALID`` waits with
                                              bursts owed, then until the reset
Write READYs low    ``write_backpressure``    ``AWREADY`` and ``WREADY``, 8,180 cycles from the job
                                              start
``AWREADY`` low     ``write_backpressure``    8,180 cycles from the start of the second motion job,
                                              with ``WREADY`` high
Write READYs low    ``write_backpressure``    In the field jobs, ``AWREADY`` in 50% and ``WREADY``
                                              in 20% of cycles
Write response      ``write_backpressure``    400 cycles after the last beat, in the last field job
Write READYs low    ``resets``                From a write burst in a field job until the reset
``WREADY`` low      ``stop``                  From the job start, or a few write bursts into a field
                                              job, until 40 cycles after ``STOP``
Error response      ``stop``                  One read beat or one write response
==================  ========================  ======================================================

5.2 Extra jobs
--------------

Some runs add jobs on a configuration that no case file describes. They are
checked against results that the bench derives itself: the candidate count
of 339 a block, known vectors, and the field that the bench projects from
the vectors in memory with the formula of the Orangewood-ASW Interface,
section 4.4. The extra field jobs of ``shift`` and ``diverging`` use the time
ratios 512, 1536, 2560 and 25088, which put scaled components of the case
vectors exactly on a half, and 513 and 65535.

6 Checks
========

6.1 AXI4 masters
----------------

The memory model fails the run on any of the events in the following table,
whose rules are those of the Orangewood-ASW Interface or of AXI4.
A stop counts from 16 ``clk`` cycles after the handshake of the ``STOP``
write, and an error from 16 cycles after the error beat or response.

==============  ========================================================  ==========================
Check           Fails on                                                  Rule
==============  ========================================================  ==========================
Burst shape     An address not 32-byte aligned, a burst over 16 beats or  Interface, sections 2.2
                a burst across a 4 KB boundary                            and 2.3
Handshake       ``ARVALID``, ``AWVALID`` or ``WVALID`` low before its     AXI4
                READY, or its payload changed while it waits
Write order     ``WVALID`` of a burst before its ``AWVALID``              Interface, section 2.3
Burst end       ``WLAST`` on another beat than the one that ``AWLEN``     AXI4
                makes the last of its burst
Read region     A read of a word that holds no pixel of a plane row or    Interface, section 4.3
                vector row of a job of the case
Write region    A byte written, with its strobe high, outside the used    Interface, section 4.4
                part of a vector row or field buffer row
Reset           A VALID or READY high while ``rst_n`` is low, or          Interface, section 2.5
                ``RREADY`` or ``BREADY`` low while it is high
Stop            A new address, or a new W beat with a strobe high, after  Interface, section 4.6
                a stop or an error
Drain           A transfer outstanding when a job's event is read, or     Interface, section 4.6
                ``irq`` rising before the last R beat or B response of
                the job
==============  ========================================================  ==========================

6.2 AXI4-Lite slave
-------------------

The driver checks every response code, and fails the run when ``AWREADY``
and ``WREADY`` differ while it offers a write, when ``BVALID`` or ``RVALID``
comes with nothing outstanding, or when an access is not answered within 64
``lite_clk`` cycles. While ``lite_rst_n`` is low every READY output must be
low, and ``BVALID`` and ``RVALID`` must be low from the second cycle of the
reset. ``irq`` may change only at a ``lite_clk`` edge.

6.3 Register map
----------------

Every run reads all registers after the first reset and expects the reset
values of the map, with ``BUILD`` giving 12, 16 or 20 elements. The
``resets`` run also checks the read-back mask of every configuration
register, byte strobes, that address bits 1:0 are ignored, SLVERR with no
effect on every read-only register, DECERR with data 0 at unmapped offsets,
that a read meeting a write on one register returns the old value,
``COMMAND`` and ``IRQ_STATUS`` writes of zeros and of ones to clear bits, and
``irq`` following ``IRQ_ENABLE``.

A write with a byte strobe low must leave that byte unchanged
(Orangewood-ASW Interface, section 2.4). Every event and command bit lies
in byte 0. The byte strobe checks of the ``resets`` run are given in the
following table, in their order. ``STROBE_MISSED`` is pending and
``IRQ_ENABLE`` is zero when the ``IRQ_ENABLE`` writes begin, and ``irq`` is
sampled three ``lite_clk`` cycles after each write has completed.

=====================  ====================================  ================================================
Register               Write                                 Expected
=====================  ====================================  ================================================
Each configuration     From zero, all ones with each strobe  The read-back mask's bits of that lane set, the
register               alone in turn                         lanes written before kept
Each configuration     Then zeros with each strobe alone in  That lane cleared, the lanes not yet written
register               turn                                  kept
``IRQ_ENABLE``         All ones, strobes 1110                Reads 0, ``irq`` low
``IRQ_ENABLE``         ``STROBE_MISSED``, strobes 0001       Reads ``STROBE_MISSED``, ``irq`` high
``IRQ_ENABLE``         Zeros, strobes 1110                   Reads ``STROBE_MISSED``, ``irq`` high
``IRQ_STATUS``         All ones, strobes 1110                Reads ``STROBE_MISSED``, ``irq`` high
``COMMAND``            ``MOTION_START`` and ``FIELD_ARM``    ``COMMAND`` and ``STATUS`` read 0 eight
                       set, strobes 1110                     ``lite_clk`` cycles later
=====================  ====================================  ================================================

6.4 Jobs
--------

A motion job is started by writing ``MOTION_START``, and a field job by
writing ``FIELD_ARM`` and raising the strobe four ``lite_clk`` cycles after
the write has completed. The bench waits for ``irq``, with every event
enabled, and clears the events that it reads. After each job it checks the
items in the following table.

========================  ========================================================
Item                      Expected
========================  ========================================================
Events                    Exactly those of the job's outcome
``STATUS``                0
``CANDIDATE_COUNT``       ``counts.hex``, and 339 a block. Read back to back during
                          every motion job of 4,096 candidates or more, it never
                          falls below the read before it.
``CANDIDATE_SIGNATURE``   ``counts.hex``
``READ_BEATS``            The R beats that the memory model counted in the job
``MOTION_CYCLES``         At most the cycles that the bench counts from the
                          handshake of the command to ``irq``, and at most 40
                          below them
``FIELD_CYCLES``          The same, counted from the strobe
Memory                    Every word of ``expected.hex`` that the job is the last
                          to write, or in ``field_1080p`` the signature of every
                          line of the field buffer (section 3.2)
========================  ========================================================

A motion job must end within 500 cycles a block plus 20,000 cycles and a
field job within 200 cycles a block plus 10,000, four times longer under
random backpressure. A watchdog ends any run after 4,000,000 ``clk`` cycles.
A failing run ends 200 cycles after its first error.

7 Mutant survivors
==================

At ``SAD_ELEMENTS`` = 12 the mutant check of sign-off catches 24 of the 30
mutants of its general draw, against a bar of 26, and passes its control
draw with 17 of 20. The six survivors pass all twelve runs. Each of their
proofs ends at a fixed CPU limit of the check, 20 s for the proof of
equivalence and 28 s for the analysis of unused RAM reads, as the command
line of every proof shows (``prlimit --cpu=20`` and ``--cpu=28``). The
``patience`` setting scales the time-outs of the tools and not these
limits, so no value of it lets the proofs finish. The check gave the results
in the following table at commit c1b9388, run with ``-j 4``.

==========================  ===========  ========  ===============  ============
Setting                     Caught       Control   Proof limits     Check time
==========================  ===========  ========  ===============  ============
No ``patience``             24 of 30     17 of 20  20 s and 28 s    484, 535 s
``patience = 10``           24 of 30     17 of 20  20 s and 28 s    472 s
==========================  ===========  ========  ===============  ============

The check time follows the load of the machine, which the runs shared with
flow runs.

The runs ``field_1080p`` and ``resets`` left the draw of 51 mutants and
every verdict unchanged. The figures of ``signoff run signoff/asw.toml
--only design,bench,coverage,mutants`` before and after them are given in
the following table, from runs that shared the machine with two
place-and-route runs. ``field_1080p`` reaches two lines and two branches
that no run reached before: the carry into the upper half of a cycle
counter, because ``FIELD_CYCLES`` passes 65,535 (``asw_job_ctrl.sv``, line
422), and vector read bursts of 16 beats before a row end, because a vector
row of 120 blocks is 30 beats long (``asw_vector_store.sv``, line 225).

==========================  ==========================  ==========================
Figure                      Commit 48e1074, ``-j 3``    Commit 893cc50, ``-j 2``
==========================  ==========================  ==========================
Lines covered               98.90% (2,429 of 2,456)     98.98% (2,431 of 2,456)
Branches covered            97.46% (960 of 985)         97.66% (962 of 985)
Mutants caught, general     24 of 30                    24 of 30
Mutants caught, control     17 of 20                    17 of 20
Bench check time            399 s                       593 s
Coverage check time         440 s                       641 s
Mutant check time           1,135 s                     1,576 s
==========================  ==========================  ==========================

The bench and coverage check times include a build of the bench. A
surviving mutant passes all twelve runs, so ``field_1080p`` adds about 10 s
of simulation to each of the nine survivors.

The reasons in the following table rest on a reading of the RTL, not on a
proof. Each covers every input sequence at 12 elements, so if they hold, no
test can catch these mutants.

========  =====================================  ========================================================
Mutant    Change                                 Why no port changes
========  =====================================  ========================================================
1         Bit 9 of the half level's last row     ``row_steps`` differs only for a half window whose first
          stuck at 1 in the window start of the  row is at or below the last row of the half plane. The
          fetch                                  quarter candidates whose rows all lie at or below the
                                                 last quarter row read the repeated last row and tie,
                                                 and the one of smallest ``|dy|`` wins. Its half window
                                                 starts at least two rows above the last.
7         A bank-use constant of the scheduler   In level rounds a fifth reference bank is read. Its
                                                 word feeds only segment 2, which has no valid candidate
                                                 at the half and full levels.
11        The operand clock gate of element 5    The operand reloads during a stall. A stall begins only
          held open                              in the last cycle of a level phase, so the rows in
                                                 flight belong to quarter tail rounds or to the third
                                                 half or full round, which have candidates in segment 0
                                                 alone. Element 5 is in segment 1.
19        ``full_done`` not cleared by reset or  It is read only by the current-block fetch of a motion
          flush                                  job, and ``motion_start`` clears it before that fetch
                                                 begins.
21        The held-byte select of byte 18        Byte 18 takes the held byte only when ``read_held`` is
          inverted in the fetch's alignment      19. ``read_held`` is 32 less the start byte of a window
                                                 row, and window origins are even at every level, so it
                                                 is even and at most 18.
24        A tag bit of segment 2's row distance  At the half and full levels a candidate is valid only
          inverted                               in a segment below ``GROUPS`` (2), so segment 2's row
                                                 distance never reaches the winner.
========  =====================================  ========================================================

Mutants 7 and 24 exist only because segment 2 is idle at the half and full
levels at 12 elements, and mutant 21 because the fetch holds one byte more
than any window row needs. The bar can be reached without a better test
only if logic of this kind is removed from the RTL or the proofs are given
more time than the check allows.


8 Netlist runs
==============

Sign-off run R8, on the RTL of commit a3b7b59 and the bench of commit
0a70cfb, ran all twelve bench runs on its synthesized and on its final
netlist, each from three random start states and from all ones, and every
item passed (24 of 24); the ``ARREADY`` holds of ``stall_phases``, the byte
strobe checks of ``resets`` and the address holds of
``write_backpressure`` are among them. Its scan shift simulation and
four-state reset simulation passed as in R7, and the comparison of the RTL
with the final netlist passed all seven items with 545 of 50,442 points on
the random runs. R8's layout has two clock nets whose wires the ECO stage
changed outside its rule (the ECO wire check fails); the timing checks of
that run read those wires and pass.

Sign-off run R7, the run of release 1.2, ran all twelve bench runs of
commit b1a839d on the synthesized netlist and on the final netlist, each
from three random start states and from all ones, with cells from Liberty
and no delays, and every item passed. The scan shift simulation of the
final netlist shifted its pattern through all eight chains (1,990 or 1,989
flip-flops each), and the four-state reset simulation found no unknown
control output after reset. The comparison of the RTL with the final
netlist, register by register, passed all seven items, with 547 of 50,442
points resting on the random runs because synthesis ties three registers to
1 (the sign-off configuration lists them under ``[[retimed]]``). Sign-off
runs R5 and R3, of releases 1.1 and 1.0, gave the same results on their own
netlists, and in R5 both ``backpressure`` runs printed the same stalls (189
and 184), count, signature and bit-exact words on the final netlist as on
the RTL (section 3.3).

The ``ARREADY`` holds of the ``stall_phases`` run came after R7. On the
synthesized netlist of commit a3b7b59 (``build/asw/synth/asw_synth.v``),
``signoff run signoff/asw.toml --only gatesim -j 4`` (run H6) passed all twelve runs from
all four starts. Its part on the final netlist failed because that build
folder held no final database; R8 later ran the holds on its final netlist.
``field_1080p`` gave the same ``FIELD_CYCLES`` (341,294) and
line signatures on the netlist as on the RTL. The wall times of the
synthesized netlist are given in the following table, from the logs of that
check, which ran four simulations at a time.

====================================  ======================  ======================
Runs                                  Time a start (s)        Four starts (s)
====================================  ======================  ======================
``field_1080p``                       11.5 to 12.8            47.8
``stall_phases +read_hold``           21.2 to 23.4            87.7
All twelve                            about 63                251.1
====================================  ======================  ======================

The final netlist holds the same logic with scan and buffers added, so its
runs are estimated to take about as long. That estimate was not measured.

At commit 4dd6e30, with the byte strobe checks and the address holds of
the ``write_backpressure`` run, ``make synth`` and the same gatesim check
passed all twelve runs on the synthesized netlist from all four starts.
The part on the final netlist failed again for want of a final database;
R8 later ran these runs on its final netlist.
The wall times of that check are given in the following table.

====================================  ======================  ======================
Runs                                  Time a start (s)        Four starts (s)
====================================  ======================  ======================
``resets``                            3.4 to 3.7              14.5
``write_backpressure``                4.8 to 6.9              24.0
All twelve                            84.8 to 90.6            351.1
====================================  ======================  ======================

9 Known weaknesses
==================

The following gaps are known.

- The read-back watch of ``CANDIDATE_COUNT`` samples the counter every
  four ``lite_clk`` cycles, so it sees a given carry about one time in
  eight. It failed on four of the five watched runs of the RTL without the
  settled copies, but a change of timing could let a defect of that kind
  pass. Reads of ``CANDIDATE_SIGNATURE`` during a job are not checked,
  because there is no reference for a value in mid-job.
- The ``lite_rst_n`` sweep at a job's end hit the failing cycle of that RTL
  only at a write response latency of 9 and an offset of 3 cycles. The case
  of a job that ends with a strobe waiting and ``FIELD_ARM`` set is not
  swept.
- The strobe after a core reset is checked from the second to the fifth
  edge after ``rst_n`` rises, not at the first.
- A stopped motion job is checked for its ``CANDIDATE_COUNT`` only, not its
  other counters.
- The frame sizes outside the ranges are run as motion jobs only. Frames of
  6000x16 and 8176x1 and rows of 375 and 511 blocks ended in runs of a
  probe outside the bench and are not in it.
- ``make bench-elements`` runs four frame pairs, and neither sign-off nor
  ``make test`` runs it. Its margin at 20 elements is 6.0 cycles a block
  (``still``). Sign-off runs the twelve runs of section 3 at the default
  count only, and at other counts only ``make bench-elements`` runs them.
- Above 16 elements the first cycles of a full phase are guarded twice: the
  phase starts on the rows of its first three cycles, and the check of its
  second cycle already takes the phase's own block, whose stall also holds
  the reads of the first cycle. A mutant that weakens either guard alone
  (start on one row, or the check on the previous block) passes every run
  of ``make bench-elements ELEMENTS=20`` and backpressure runs on ``still``,
  and the two together fail ``still``, ``block_motion`` and both
  ``backpressure`` runs (mutants made by hand at commit e04548f). A mutant
  that never stalls within a full phase fails only the two
  ``backpressure`` runs, because without backpressure every row lands
  before it is read.
- The field job of case ``still`` expects the field buffer unchanged,
  because every vector is zero and the preload is the channel itself, so it
  would not catch a field job that writes nothing. No run uses it.
- The ``read_hold`` jobs hold ``ARREADY`` for 100 cycles only, after the
  last 24 handshakes of two frames. A probe at 20 elements on the RTL of
  e04548f found no hang from a 100-cycle hold after any of the last 200
  handshakes of the whole ``noise`` case, so the run rests on the two
  frames in which the holds reach the hang. A change that moved the last
  block's full window out of the last 24 handshakes would make the run
  test less without failing it. The one-block frames run eight draws.
  Holds of 56 to 5,000 cycles, the whole ``noise`` case and flat frames of
  128x48 and 256x128 ran in probe H3 only, outside the bench.
- ``make check-rtl-equiv`` pairs registers by name, so a change that renames
  a register at the default count fails it even when the logic is the same.
  It takes about five minutes and runs outside ``make test``.
- The bench sees only the ports, so it cannot tell whether a burst's
  address waited inside the write master. The count of section 3.6 shows
  only that the conditions for it arose. A count taken outside the bench,
  on a copy of the RTL of commit 4dd6e30, found one burst of four beats
  waiting there in the second motion job of ``write_backpressure`` and
  1,935 in its field jobs (1,411 of one beat and 524 of two), 585 of them
  held back for the responses and bursts already owed. No other run leaves
  such a burst to be sent.
- A wrong ``AWLEN`` shows only on a burst of more than one beat, and a
  length left over from the burst before only where the two lengths differ.
  The second motion job puts one vector row through that path, and the
  field jobs put the rest. The field jobs draw their READYs from one fixed
  seed, at write response latencies of 8 and 400 cycles only.
- A stop, an error or ``rst_n`` while a burst waits behind its address
  with its beats taken is not run.
- ``COMMAND`` and ``IRQ_STATUS`` are written with strobe 0 low and with all
  strobes high, not with strobe 0 alone. The lane checks of the
  configuration registers write all ones or zeros, so a byte taken from
  another lane of ``WDATA`` is seen only through the configuration values of
  the cases.
- The byte strobe checks and the address holds of ``write_backpressure``
  have run on one final netlist only, that of sign-off run R8, whose ECO
  wire check failed (section 8).
