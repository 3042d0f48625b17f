..
   ===========================================================================
   field_rate_plan.rst -- projector change for a 0.22 ms field
   ===========================================================================

==================================
Orangewood-ASW Field Rate Plan
==================================

1 Design
========

The projector is changed so that its datapath computes one half of an output
row in every cycle of a field job, across rows, blocks and block rows alike.
A block whose 16 rows are all written takes 32 cycles. The top window line of
each block passes through a horizontal path of its own while the previous
block's last row is computed, so it takes no datapath cycle. A row that
writes nothing takes no datapath cycle either. Rows below the frame are not
fetched at all, and the lines of rows displaced outside the frame are
dropped from the source buffer without entering the datapath, at one cycle
each where they meet a block turn (section 6). Each row's write address is
loaded into the write master one cycle before its first data beat, so the
write master takes one beat in every cycle. The source buffer grows from 36
to 48 lines to hide the read latency at the higher line rate.

The requirement is one 1920x1080 field in 0.22 ms, which is 261,360 cycles
at 1.188 GHz. The plan gives about 258,000 cycles (0.2172 ms) for the
testbench's full-field run and 259,314 cycles (0.2183 ms) for the worst
vector field (section 9). The arithmetic of the datapath is unchanged, so
every projected pixel stays bit-exact with the model.

This document is the plan for review, and the RTL is not changed by it.
Every cycle count of the current design comes from the field profile
(``make field-profile``) of the release 1.1 RTL on the testbench's
``workload`` and ``field_1080p`` runs, and every timing figure from sign-off
run R5. Cell counts and areas of the change are estimates.

2 Measured starting point
=========================

The field profile puts every cycle of a field job, from the ``field_start``
pulse to the cycle that sets ``FIELD_DONE``, into exactly one cause. Its
totals equal ``FIELD_CYCLES``. The causes of the release 1.1 projector are
given in the following table, in cycles a block.

=============================================  ===================  ===================
Cause                                          ``workload`` job 0   ``field_1080p``
                                               (128 blocks)         (8,160 blocks)
=============================================  ===================  ===================
Datapath, output rows that write               31.77                31.41
Datapath, output rows that write nothing       0.23                 0.59
Datapath, top window line                      2.00                 2.00
Source lines, request in flight                0.60                 0.12
Source lines, request not yet taken            0                    0
Write channel, W or AW register held           6.70                 7.69
Block vector (read, extrapolation, multiply)   0                    0
Job start                                      0.80                 0.01
Job end                                        0.12                 0.00
Total                                          42.22                41.83
Field job                                      5,404 cycles         341,294 cycles,
                                                                    0.2873 ms
=============================================  ===================  ===================

Three causes account for the excess over 32 cycles a block:

- The write channel holds the datapath for exactly one cycle on every row
  that spans two beats (62,730 rows and 62,730 cycles in ``field_1080p``).
  The projector loads a row's AW and first W register in the same cycle, and
  the write master drives a burst's first beat no earlier than the cycle after
  it loads the burst's address (the Orangewood-ASW Unit Interfaces, section
  5.2). The first beat therefore waits in the write master's skid entry, the
  projector's ``proj_wr_w_ready`` falls for one cycle, and the second beat
  of the row stalls every stage.
- Window line 0 of each block only feeds the line-above register, yet it
  takes the datapath for two cycles (2.00 a block).
- A row that writes nothing still takes two datapath cycles (0.59 a block),
  most of them in the first and last block rows. The last block row of a
  1080-line frame has only 8 lines inside, so 960 rows of that field lie
  below the frame.

Source reads cost only 0.12 cycles a block at today's rate of 17 lines in
about 42 cycles, because the write channel stalls give the buffer time to
fill. The 36-line buffer does not hide the read latency at 17 lines in
32 cycles (section 4). The stated cause of the open item on the field time,
that the projector waits on source reads, does not match the profile.

Two of the planned changes were tried on an uncommitted copy of the RTL, on
the ``field_1080p`` run alone, which passed the bench each time. The results
are given in the following table, in cycles of the field job.

=============================================  ===========  ===========  ===========
Cause                                          Release 1.1  AW ahead     AW ahead,
                                                                         48 lines
=============================================  ===========  ===========  ===========
Datapath, rows, top lines                      277,440      277,440      277,440
Source lines, request in flight                1,012        19,581       0
Write channel                                  62,730       0            0
Job start and end                              112          112          112
Total (``FIELD_CYCLES``)                       341,294      297,133      277,552
Field time                                     0.2873 ms    0.2501 ms    0.2336 ms
=============================================  ===========  ===========  ===========

Loading each row's AW one cycle ahead of its first W beat removes every
write channel cycle. The 36-line buffer then holds the datapath for 2.40
cycles a block, and 48 lines hold it for none. The remaining 16,320 cycles
of top lines and 4,832 cycles of rows that write nothing are the work of
sections 3 and 6.

3 Pipeline
==========

The projector's pipeline after the change is given in the following table.

==========  ==========================================================  ===========================
Stage       Work                                                        Registers
==========  ==========================================================  ===========================
Pop         At most one line a cycle leaves the head of the source      Row line (136), top line
            buffer into the row line register, into the top line        (136)
            register, or is dropped
Horizontal  Half h of the row line: eight weighted sums of pixels       Stage 2 (80 and control)
            8h to 8h + 8 by ``fx``. Two and three cycles after a top
            line is popped, the top path forms the same sums of it
Vertical    Eight pixels from the row's sums and the line above, by     Line above (2 x 80),
            ``fy``, rounded half up. At a block's first written row      stage 3 (64)
            the line above comes from the top path
Pack        Left half kept, right half joined and rotated to the        Left and right halves,
            row's byte offset. The AW register loads in the cycle of    W (161), AW (31)
            the left half, the W register in the cycle of the right
            half and the next
==========  ==========================================================  ===========================

A row line is popped in the cycle in which the horizontal stage works on the
second half of the row before it, so the horizontal stage never waits. The
cycle in which it works on a first half leaves the pop free for a top line or
a dropped line. The cycles around the turn from block b to block b + 1, both
with all rows written, are given in the following table.

=====  ===========================  ===========================  ===========================
Cycle  Pop                          Horizontal                   Vertical
=====  ===========================  ===========================  ===========================
t      b, line 16 to row line       b, line 15, second half      b, line 15, first half
t+1    b + 1, line 0 to top line    b, line 16, first half       b, line 15, second half
t+2    b + 1, line 1 to row line    b, line 16, second half      b, line 16, first half
t+3    free                         b + 1, line 1, first half;   b, line 16, second half
                                    top path, first half into
                                    line above 0
t+4    b + 1, line 2 to row line    b + 1, line 1, second half;  b + 1, line 1, first half
                                    top path, second half into
                                    line above 1
t+5    free                         b + 1, line 2, first half    b + 1, line 1, second half
=====  ===========================  ===========================  ===========================

The top path writes each half of the line above one cycle after block b's
last row has read it, so one top path of eight weighted sums is enough. Its
sums use the same function as the row path, with block b + 1's ``fx``.

Other ways to remove line 0 were weighed. A 16-pixel horizontal stage costs
the same eight sums and still needs the top line a cycle ahead. The last
source line of the block above cannot be reused, because its sums depend on
that block's ``fx`` and a raw frame line is 1,920 bytes. A second read port
on the buffer would cost a 136-bit 12:1 multiplexer against the one
136-bit top line register.

4 Source buffer
===============

The buffer keeps its organization: chunks of four lines of 17 pixels (136
bits), each a shift register that is filled at its bottom and read at its
head behind a clock gate of its own, with a 12:1 select of the chunk heads.
Every line of a block keeps its place in the stream, line 0 included, in the
order of the requests. Its size is given in the following table.

======================  ============  ============
Item                    Release 1.1   Planned
======================  ============  ============
Chunks                  9             12
Lines                   36            48
Flip-flops              4,896         6,528
Line rate, full blocks  17 in 34      17 in 32
======================  ============  ============

The depth follows from the time a chunk is held. A chunk is taken when the
request for its first line is formed, and freed when its fourth line is
popped. The field profile measured 67 cycles from the first request taken to
the first chunk full, with the bench's read latency of 60 cycles, three more
requests and the registers of both masters and of the buffer. With one cycle
to reserve the chunk, one to register the request and about six cycles to
pop four lines at 17 lines in 32 cycles, a chunk is held for about 75
cycles. K chunks deliver 4K lines in that time, and 17 lines in 32 cycles
need 4K >= 75 x 17 / 32 = 39.8, so 10 chunks are the least for the bench.
In the trial with the AW change alone, at 17 lines in 34 cycles, the 36-line
buffer delivered 36 lines in about 77 cycles, which is the same hold time
with two more cycles to pop four lines. Twelve chunks cover a hold time of
48 x 32 / 17 = 90 cycles, which hides a read latency of up to 75 cycles
(63 ns) at the port. This is the latency that the fetch unit is designed to
hide (the Orangewood-ASW Block Specification, section 4.4).

A block fetches 17 lines, or, in a block row that the frame's last line cuts,
the lines of the rows inside plus one: 9 lines in the last block row of a
1080-line frame. Column 16 bx - 1 of an even block is taken from the byte
kept from the same line of the block before. That line arrived 17 lines
earlier in a full block row and n lines earlier in a cut one, so the kept
byte is read at a tap chosen by the block row (a 16:1 select of 8 bits).

The window banks, which are idle during a field job, could hold the source
lines instead, as the run record of P5 and P6 notes. That ties the projector
to the bank row at the south edge and to the fetch unit's write ports, which
is a change of the architecture and needs its own review, so it is not
planned here.

5 Reads and writes
==================

Reads stay one single-beat request a line, at most one a cycle, formed as
soon as a chunk is free. The vector reader keeps priority at the read master,
and its one beat for four vectors delays a line request by at most a cycle.
The R channel carries 17.25 beats a block, 54% of 32 cycles, and at most 49
bursts are outstanding against the read master's 63.

``asw_axi_write`` takes at most one AW and one W beat a cycle from the
projector, lets addresses run up to four bursts ahead of their data, and
holds up to 64 responses owed. It drives a burst's first beat no earlier
than the cycle after it loads the burst's address. That rule stays, because
a first beat that rose with its address put ``AWREADY`` in front of the W
clock gate enables, which missed their gating check. The projector therefore
loads a row's AW register in the cycle of the row's left half, from the block
registers, which already hold the row's placement. The first W beat follows
one cycle later and the second beat one cycle after that, so the beats of a
row leave as soon as they are formed. A row that crosses a 4 KB boundary loads
its second AW in the next cycle, still ahead of its beat. A row of two beats
takes two cycles, so in a field where every row spans two beats the W channel
is busy in every cycle. A cycle with ``WREADY`` low then costs a datapath
cycle, as it does today.

6 Rows that write nothing
=========================

Row j of block (bx, by) writes nothing when its undisplaced row 16 by + j lies
below the frame, when its displaced row 16 by + j + iy lies outside the frame,
or when every word that the displaced row spans lies outside it (the
Orangewood-ASW Interface, section 4.4). The written rows of a block form one
run, from j0 to j1, because only the vertical test changes from row to
row. The pop plan of the
block (j0, j1 and whether any row is written) is registered when its vector
is taken, from the origin that the vector gives and the frame height.

Rows below the frame are never fetched and never popped, so they cost
nothing. The other rows that write nothing are fetched, since their vector
is not known when their lines are requested, and are dropped at the pop:
lines 0 to j0 - 1 and lines j1 + 2 to 16, with line j0 going to the top line
register. A dropped line uses a free pop cycle where there is one. At a block
turn only one pop cycle is free and the top line takes it, so each dropped
line costs one cycle, against two datapath cycles today.

7 Block vectors
===============

Blocks of a cut block row take 16 cycles, so a vector and its address must
be ready every 16 cycles. Today the extrapolator needs about 20 cycles a
vector, since it scales dx and dy one after the other, and the projector
frees its upcoming vector only when the block reaches the packing stage.
The plan is:

- The extrapolator scales dx and dy at once with two digit-serial
  multipliers of 8 steps, which gives a vector about every 13 cycles.
- The projector copies the upcoming vector into a register of the claimed
  block when the block's first line is popped, and takes the next vector in
  the following cycle.
- The destination address is needed only when the block's first written row
  reaches the packing stage, four cycles after its first datapath cycle. The
  shift-and-add multiply of the stride took 14 cycles from the vector's take
  at the bench's stride of 1,920 bytes (job start of ``field_1080p``) and
  takes at most 26 for any stride, so at the bench's stride it is hidden in
  every block of 16 cycles or more.

A block that writes nothing in a cut block row takes only its 9 pops and then
waits about 4 cycles for the next vector.

8 Job start and end
===================

At ``field_start`` the source requests begin at once, and the vector reader's
first request goes ahead of them. The profile measured the first source
request taken at cycle 6, the first chunk full at 73, the first vector taken
at 93 and its address ready at 107. With the faster extrapolator the first
vector is taken at about cycle 85 and the first block starts when its address
is ready, at about cycle 99. Only the first block waits for its address.

After the last row has been popped, three stages lead to its W beats, and
``FIELD_DONE`` follows the last write response, 8 cycles later in the bench.
The profile measured 16 cycles from the last datapath cycle to ``FIELD_DONE``
when the last block writes, and the plan keeps them.

9 Cycle budget
==============

The cycles of a block after the change are given in the following table.

==================================================  ============  =======  ====================
Block                                               Lines popped  Rows     Cycles
==================================================  ============  =======  ====================
Every row written                                   17            16       32
Cut block row of a 1080-line frame, rows written    9             8        16
k rows written, the others displaced outside        17            k        at most 2k + 16 - k
Nothing written                                     17            0        at most 17
Nothing written, cut block row                      9             0        9, and about 4 for
                                                                           the next vector
==================================================  ============  =======  ====================

The field budget is derived in the following table for the ``field_1080p``
run, whose rows, dropped lines and blocks come from its field profile, and
for the worst vector field, in which every row inside the frame is written
and spans two beats.

==========================================  ===================  ===================
Item (cycles)                               ``field_1080p``      Worst vector field
==========================================  ===================  ===================
Rows written, two cycles each               256,288              259,200
                                            (128,144 rows)       (129,600 rows)
Lines dropped at a block turn, one each     1,530                0
Cut blocks waiting for a vector             about 64             0
Top lines, rows below the frame             0                    0
Source reads, write channel                 0                    0
Job start                                   about 98             about 98
Job end                                     about 16             about 16
Total                                       about 258,000        259,314
Per block                                   31.6                 31.78
Time at 1.188 GHz                           0.2172 ms            0.2183 ms
Margin to 261,360 cycles                    about 3,360          2,046
==========================================  ===================  ===================

The 1,530 dropped lines are the 1,456 rows displaced outside the frame and
line 0 of the 74 blocks that write nothing, each counted at one cycle. The
worst field has 8,040 blocks of 32 cycles and 120 cut blocks of 16. A stride
whose multiply takes more than 19 cycles makes each cut block wait up to 7
cycles more, 840 cycles in a field, which the margin holds.

10 Area
=======

The flip-flops that the plan adds are counted from the planned registers in
the following table.

========================================================  ========  ========
Registers                                                 Now       Planned
========================================================  ========  ========
Source buffer                                             4,896     6,528
Row line register (stage 1 pixels today)                  72        136
Top line register                                         0         136
Chunk flags and selects                                   27        36
Claimed block vector                                      0         69
Pop plan                                                  0         10
Extrapolator, second digit path                           0         57
``read_shift`` copies in the fetch unit                   5         20
Added                                                               1,992
========================================================  ========  ========

The projector holds about 6,230 flip-flops today and about 8,150 after the
change. The added logic is about 1,000 cells: the wider chunk select (about
200), the top path's eight weighted sums (about 320), the line-above input
select (160), the pop control (about 150), the extrapolator's second path
(about 150) and the side-byte tap. The scan-swapped flip-flops (SDFHx1,
0.3645 um2) add 726 um2 and the logic about 150 um2, about 880 um2 in all,
or 3.6% of the core area of 24,361.4 um2. Placed utilization rises from 58.6%
to about 62.2% within the frozen outline, and the routed cell count from
74,417 to about 78,000, if clock and hold buffers grow in proportion. The
ceiling of 100,000 cells holds. Routing at that utilization is the main risk
of the plan and is checked at trial placement.

11 Timing paths and placement
=============================

The projector and the write master stay in the north-east, under the
``m_axi_wr_*`` pins (the Orangewood-ASW Block Specification, section 8). The
buffer is about 2,400 um2 of flip-flops and is placed between the read
master's R register in the north-west and the projector's datapath, with the
W and AW registers at the north edge beside the write master. The new and changed paths are given in
the following table.

=========================================  ==================================================  ==============================
Path                                       Logic                                               Check
=========================================  ==================================================  ==============================
Chunk heads to row and top line registers  12:1 AND-OR of 136 bits across the buffer, no       Setup at SS after placement
                                           arithmetic
R register to the chunks' bottom lines     As today, to 12 chunks instead of 9, from the       Setup at SS; a 136-bit arrival
                                           north-west                                          register beside the buffer
                                                                                               (one more cycle of latency) if
                                                                                               it misses
Row line to stage 2                        A half select ahead of today's weighted sums        Setup at SS
Top line to the line-above registers       Weighted sums and a 2:1 select                      Setup at SS
Pop plan and chunk flags to chunk gates    Registered inputs only                              Clock gating checks
Block registers to the AW register         Today's row placement, one cycle earlier            Setup at SS
Extrapolator second digit path             A copy of today's path                              Setup at SS
``read_shift`` copies to the bank write    At most 64 of today's 216 select bits each          Sign-off run R5's worst
ports                                                                                          setup path
=========================================  ==================================================  ==============================

Sign-off run R5's worst setup path (+13.9 ps at SS) starts at
``u_motion.u_fetch.read_shift[3]`` and ends at the bank write-port register
``bank_write_data[430]``. ``read_shift`` selects the five stages of the
fetch unit's aligner, a byte rotator of the 256-bit beat of which 20 bytes
are used, and bit 3 alone drives about 120 loads through two buffers
(``place4320``, 76 loads, 61.8 ps, and ``place4317``, 44 loads, 106.3 ps).
The capture clock behind the bank's port gate arrives 54.8 ps before the
launch clock behind the read gate (461.4 against 516.2 ps), so the path has
54.8 ps less than a period, and 168 ps of it go to the two buffers. The slew
repair of run T3 had already split the same net.

``read_shift`` is therefore held in four copies, one for each 64-bit lane of
the aligner: the copy of lane k drives the selects of bytes 8k to 8k + 7 in
every stage. All four load from the same source under the read stage's clock
gate in the same cycle, so each equals today's ``read_shift`` in every cycle
and the aligner's output and the cycle behaviour are unchanged. A keep
attribute stops synthesis from merging them, as for the four copies of
``stall_q``. Bit 3 selects the 216 multiplexer bits that the used bytes need
after its stage, and each copy selects at most 64 of them, so one buffer
level at most remains and each copy can be placed at its lane. A copy for
each bank write port would split nothing, because every port takes any lane
through the bank rotation.

12 Verification
===============

Each change and the test that will show it are given in the following table.
The field profile's probes follow the changed RTL, and its check that the
causes add up to ``FIELD_CYCLES`` stays.

==================================  ===================================================================
Change                              Test
==================================  ===================================================================
Top line path                       Bench runs ``workload`` and ``field_1080p`` bit-exact with the
                                    model; profile: top line 0 cycles
AW one cycle ahead of W             Profile: write channel 0 cycles in both runs; bench
                                    ``write_backpressure`` and the memory model's burst checks
48-line buffer                      Profile: source reads 0 cycles in ``field_1080p``; setup at SS
                                    of the chunk-head path
Rows below the frame not fetched    Bench ``odd_height`` and ``field_1080p`` (line signatures); the
                                    memory model's read-region check; profile: R beats of
                                    ``field_1080p`` fall by 960, rows below the frame 0 cycles
Rows dropped at the pop             Bench ``field_1080p`` and ``diverging``; profile: rows that write
                                    nothing take no datapath cycle
Vector path at 16 cycles a block    Profile: block vector causes 0 cycles in ``field_1080p``
Field time                          Bench ``field_1080p``: ``FIELD_CYCLES`` at most 261,360 and
                                    ``field_1080p_ms`` at most 0.22
``read_shift`` copies               All bench runs; sign-off's RTL-to-netlist comparison; the R5 path
                                    at SS with each copy's fan-out at most 64
Area                                Placed utilization and cell count in the floorplan check
==================================  ===================================================================
