..
   ===========================================================================
   spec.rst -- block specification of asw
   ===========================================================================

==================================
Orangewood-ASW Block Specification
==================================

1 Design
========

``asw`` is the asynchronous spacewarp field extrapolator of a field-sequential
AR projector controller. When the renderer misses a frame, the block
estimates the motion of every 16x16 block between the two latest rendered
luma frames, scales each vector to the display time of a red, green or blue
field, and forward-projects that channel of the latest frame along the
scaled vectors. The controller carries two copies, one per eye, each placed
as a hard macro.

Work is done in jobs, one at a time. A motion job runs a three-level search
over the whole frame pair and writes the vector field to memory. A field job
reads the vector field back, scales it by the field's time ratio and writes
the projected field. The ports, registers and memory formats are given in the
Orangewood-ASW Interface. The unit boundaries are given in the
Orangewood-ASW Unit Interfaces.

The block is closed on the ASAP7 kit at 1.188 GHz at the SS corner (0.63 V,
100 C) with 5% on-chip variation, with hold also at FF. It is implemented
flat as one level, ``asw``, of about 50,000 cells and ten SRAM macros.

2 Clocks and resets
===================

The clocks are listed in the following table.

============  ==========  ==========  ==============================================
Clock         Frequency   Period      Source
============  ==========  ==========  ==============================================
``clk``       1.188 GHz   841.75 ps   Eight times the panel's 148.5 MHz pixel clock
``lite_clk``  594 MHz     1683.5 ps   The controller's divide-by-two of ``clk``
============  ==========  ==========  ==============================================

``lite_clk`` enters on its own port. It is constrained as a clock of that
port with twice the period of ``clk``, in phase with it and declared related
to it. A generated clock is not used, because the block has no path from
``clk`` to ``lite_clk`` that it could trace. The controller's divider makes
``lite_clk`` lag ``clk`` by 0 to 150 ps at both corners. The lag moves the
whole ``lite_clk`` domain, the controller's AXI4-Lite side included, so it is
carried only on the crossings, as uncertainty between the two clocks: 150 ps
more on ``lite_clk`` to ``clk`` setup and on ``clk`` to ``lite_clk`` hold.
A source latency range on ``lite_clk`` would also set the two ends of the
window against each other inside the ``lite_clk`` domain and on its ports,
which cost about 150 ps of false hold on every AXI4-Lite input (run C5).
Every crossing
between the two domains is therefore a timed synchronous path and needs no
synchroniser. The core domain takes configuration only through the shadow
registers loaded at each job start, and the register file reads the core's
status and counters directly. The ``lite_clk`` tree is built to the insertion
delay of the ``clk`` tree at the crossing registers. Setup uncertainty is
25 ps and hold uncertainty 8 ps on both clocks. There is no asynchronous
clock.

The skew of the core domain must be at most 80 ps. It is measured at SS in
the ``func`` mode with the sign-off constraints, whose 5% early and late
derates apply, and with the extracted parasitics read after the
constraints. The sinks are the clock pins of every ``clk`` register, the
scan lockup latch included, and every clock pin of the SRAMs, write clocks
included. Every sink is taken at the rising edge of ``clk``, because the
falling edge that opens a lockup latch passes the tree's slower falling
transitions and is no measure of the skew between sinks. The spread
(greatest less least) of the late arrivals and that of the early arrivals
are taken separately, and the skew is the larger of the two. The clock
gates' own clock pins are not sinks. The final check
(``scripts/check_final.py``) measures the skew, and the hand-off clock
report gives the same spreads in its ``skew sinks`` rows. The sign-off
command's clock skew figure is another measure: it spreads the latencies of
the register clock pins without derates, leaves out the SRAM clock pins,
and takes the lockup latch at its falling edge, so it exceeds this measure
by about the latch's 41 ps of falling-edge lag over the latest flip-flop
(sign-off run R7: 93.9 ps against 52.8 ps over the flip-flops alone).

Both resets are synchronous and active low, because no scan flip-flop of the
kit has an asynchronous reset. A reset must last at least four cycles of its
clock. Every clock gate opens while its domain's reset is low, so every
gated register sees the reset. The effect of a reset of one domain alone is
given in the Orangewood-ASW Interface, section 4.8.

The timing modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and both clocks run at 100 MHz in phase.

3 Units
=======

The RTL units and their sizes are given in the following table. The SAD
element count ``SAD_ELEMENTS`` (12, 16 or 20) sizes the search. It is set
to 12, whose placed design comes nearest the first plan (63,490 placed cells
against 68,047 at 16, flow runs P5 and P6), and which meets the throughput
requirement. The first plan gave about 41,000 cells to the units and held about
8,000 back for hold buffers, clock trees and timing repair, for about 50,000
in all. The placed design of the frozen RTL has 64,439 cells, taps and
macros aside (flow run K2 and sign-off run R3, whose placements are the same),
so the planned size is corrected to that count.
Each unit's count is measured on the placed database by
``scripts/unit_cells.py``. Cells that synthesis named after no register are
given to the unit whose registers they feed, and logic that feeds only the
window banks to the unit that drives it. Scan flops are counted in their
units, and the repair and port buffers of placement in rows of their own.

=======================================  ================================================  =======  =======
Unit                                     Function                                          First    Placed
                                                                                           plan
=======================================  ================================================  =======  =======
``asw_axil_regs``                        AXI4-Lite slave, registers, interrupt             3,000    1,305
``asw_job_ctrl``                         Commands, strobe, job sequencing, counters        1,500    1,324
``asw_fetch``                            Window fetch, stall, bank write ports             5,000    15,561
``asw_axi_read``                         AXI4 read master                                  --       1,062
``asw_search_ctrl``                      Round scheduler, bank read addresses              2,000    1,056
``asw_bank_xbar``                        Bank output register, crossbar, segments          4,000    4,985
``asw_sad_array``, ``asw_sad_element``   SAD elements, operand registers, accumulators     13,000   9,573
``asw_min_tree``                         Winner selection, running best per level          2,000    4,327
``asw_vector_store``                     Vector banks, vector writer, vector reader        1,500    2,169
``asw_extrapolator``                     Time scaling of vectors                           1,000    569
``asw_projector``                        Source fetch, bilinear shift, write packing       6,500    16,760
``asw_axi_write``                        AXI4 write master                                 1,500    2,908
Top level                                Reset registers, lockup latch                     --       4
Repair buffers                           Placement's timing and slew repair                --       2,089
Port buffers                             Input and output buffers                          --       745
Total                                                                                      41,000   64,439
=======================================  ================================================  =======  =======

The fetch unit and the projector carry most of the excess. The fetch unit
holds the alignment and rotation of every read beat, the current block's
word queue and, since the freeze, the registered bank write ports (576
flip-flops). The projector holds a 4,900-flip-flop buffer of source lines.
The clock trees, hold buffers and the ECO add about 10,000 cells after
placement (74,352 routed cells in sign-off run R3, 74,417 in R5, 75,512 in R7). Neither
unit is cut to meet the first plan, and the ceiling of 100,000 cells holds.

4 Motion search
===============

4.1 Levels
----------

Each 16x16 block is searched at three pyramid levels, as defined in the
Orangewood-ASW Interface, section 4.3. The quarter level scores 289
candidates of a 4x4 block, and the half and full levels 25 candidates each of
an 8x8 and a 16x16 block around twice the previous winner. A block therefore
scores 339 candidates, and its vector lies within 38 full-resolution pixels.

4.2 Rounds
----------

A round scores one candidate in every SAD element. One read of the bank array
returns 64 pixels a cycle, 56 of the reference window and 8 of the current
block. The crossbar cuts the reference pixels into segments, and the elements
are grouped five to a segment at fixed offsets 0 to 4, with the sixteenth
element on a segment of its own. Each element takes 8 reference and 8
current pixels a cycle. At the quarter level an 8-pixel operand packs two
4-pixel block rows, so a quarter segment holds two window rows and each
element selects its upper four bytes from one of them.

The cycles per round follow from the block size: a quarter block takes 2
cycles (4 rows, two to an operand), a half block 8 and a full block 32 (16
rows of two operands). The rounds of a block at 16 elements are derived in
the following table.

=========  =========  ==========  ========================================  ======  ======
Level      Block      Candidates  Rounds                                    Cycles  Share
=========  =========  ==========  ========================================  ======  ======
Quarter    4x4        289         17 rows of dx -8 to +7, then 5 rounds     44      35%
                                  of dx +8 four dy at a time
Half       8x8        25          2, three dy rows of five a round          16      13%
Full       16x16      25          2, three dy rows of five a round          64      52%
Block                 339         26                                        124
=========  =========  ==========  ========================================  ======  ======

The three levels of one block depend on each other, so blocks overlap in
slots: slot s runs the quarter rounds of block s, the half rounds of block
s-1 and the full rounds of block s-2. A slot takes 124 cycles at 16
elements. The requirement is 160 cycles a block, which leaves 36 cycles
(22%) for slots bound by the read master, block-row turns and the fill and
drain of a job (about 2 cycles a block over 128 blocks). The requirement
scales as 160 x 16 / ``SAD_ELEMENTS``, which gives the following budgets.

==================  ============  ============  ===========
``SAD_ELEMENTS``    Slot cycles   Requirement   Margin
==================  ============  ============  ===========
12                  about 188     213           25
16                  124           160           36
20                  about 114     128           14
==================  ============  ============  ===========

24 elements are not offered, because one read carries only seven reference
words, so the half and full levels would stay at two rounds each and the
quarter level alone could not absorb the shorter requirement of 107 cycles.

4.3 Window banks
----------------

Eight 128x64 two-port banks hold 8 pixels a word. Banks 0 to 6 hold the
reference windows, interleaved by 8-pixel column group with a skew per row
(row y, group g in bank (g + k y) mod 7, with k chosen per level), so the
rows that one round needs never share a bank. Bank 7 holds the current
blocks, so every read returns 56 reference pixels and the current block's
row together. The capacity is derived in the following table.

==========================  ======  ===============  ==========
Region                      Rows    Words per row    Addresses
==========================  ======  ===============  ==========
Quarter strip (ring)        20      7                20
Half window (12x12)         12      2                24
Full window (20x20)         20      3                40
Banks 0 to 6, total                                  84 of 128
Current blocks, bank 7      42      1                up to 126
==========================  ======  ===============  ==========

Bank 7 holds 42 words for each block (2 at the quarter level, 8 at the half
and 32 at the full), for up to three blocks of each level.

The half and full windows are double-buffered. The quarter window slides
along the block row as a strip, so each block fetches only its new columns.

4.4 Read traffic
----------------

The reads of an interior block are derived in the following table. Current
block rows are fetched for two neighbouring blocks a beat.

===========================  ======  ================
Fetch                        Rows    Beats a block
===========================  ======  ================
Quarter strip, new columns   20      about 3
Half window                  12      up to 18
Full window                  20      up to 40
Current blocks               28      about 14
Total                                about 75
===========================  ======  ================

The R channel is therefore busy about 60% of a 124-cycle slot. The windows
of half(s) and full(s-1) are requested as soon as the winners that centre
them are known, about 60 cycles into slot s, and are needed about 44 and 60
cycles into slot s+1, so a read latency of about 70 cycles (59 ns) is hidden
at full rate.

Bank 7 takes one word a cycle and a current beat brings two, so current
words wait in a queue. A current burst is issued only when the queue could
take it with every burst in flight arriving back to back. At 12 and 16
elements the queue holds 8 words, the full window goes first, and half
window bursts alternate with current ones.

At 20 elements the full window of a block has about 94 cycles from its half
winner to the next full phase. A window row spans two beats when it starts
past byte 12 of a beat, and where nothing moves every row of an interior
block starts at byte 14 or 30, so the window takes 40 beats and its last
row lands about 100 cycles after the winner. The full phase therefore starts
once the rows of its first three cycles have landed, and each later cycle
waits for the rows that it reads (section 4.7). The first round reads a new
row every two cycles, as fast as two-beat rows arrive, so the latency is
spent while the round runs. The queue holds 16 words, every window burst
goes first, and current bursts run back to back between the windows. At 20
elements the four throughput cases of the Orangewood-ASW Verification Plan,
section 3.4, take 118.6 to 122.0 cycles a block against the 128 required,
and 38 further frame pairs (pans, flat frames and offsets that make the
half and full window rows span two beats) took up to 123.6 (run B4).

4.5 Broadcast pipeline
----------------------

The path from a bank address to an element's operand register takes five
cycles: the address register, the SRAM read (218 ps clock to output in the
typical view), the 512-bit bank output register at the bank row, the segment
registers after the crossbar, replicated once for each group of elements,
and the element's operand register. The bank output register feeds only the
crossbar, which sits in the channel between the bank row and the array.

Each SAD element's operand register holds the eight absolute differences
and their sign corrections rather than the reference pixels, and the element
adds them in a two-stage tree and accumulates them over the round. No stage
adds more than three values. The minimum tree compares keys of {cost, ``|ox| + |oy|``,
oy + 8, ox + 8}, which order ties exactly as the raster index, in four
stages after a candidate stage that registers validity and tie terms one
cycle ahead: all pairs within each group of four, then pairs of groups, then
the last two or three keys at once, then the running best of each level.
The count and signature are added at the running-best stage, and the done
pulse waits until they have settled.

4.6 Bank map
------------

The window banks are laid out as in the following table. The quarter strip
is double-buffered by block row, so the turn to a new block row needs no
wait.

=========================  ===============================  ======================================
Region                     Addresses                        Bank of group g in row y
=========================  ===============================  ======================================
Quarter strip              0 and 20, by block-row parity    (ring position + 3 y) mod 7
Half window                40 and 52, by block parity       (g + 2 y) mod 7
Full window                64 and 84, by block parity       (g + 2 y) mod 7
Current blocks, full       0, 32 and 64 of bank 7           by block mod 3
Current blocks, half       96, 104 and 112 of bank 7        by block mod 3
Current blocks, quarter    120 to 127 of bank 7             4 buffers of 2 words, by block mod 4
=========================  ===============================  ======================================

Quarter and half current-block rows are fetched for two neighbouring blocks
a beat, full rows one block a beat. Read bursts are one or two beats long, a
window row that would cross a 4 KB boundary is fetched as two single beats,
and up to 64 bursts are outstanding.

4.7 Stall
---------

A level phase of a block starts only when every window row that it needs has
been written into the banks and, before the full-level phase, when the
vector bank that will take the block's vector has room. The vector store
drops its room signal while any of the next three vectors would open a block
row whose bank still holds a row not yet handed to the write master. Above
16 elements the full phase is the exception: it starts on the rows of its
first three cycles, and the search controller gives the fetch unit, for
each of its later cycles, the number of window rows that the next issued
cycle reads, which the landed rows of the block's window must reach. The
fetch unit compares these conditions with the next round's needs and
registers the
result as ``stall_q``, replicated in four copies, one for each quarter of the
array. In the next cycle the copies freeze the whole search pipeline as one,
from the round scheduler and the address registers through the bank read
enables, the crossbar, every SAD stage and every minimum-tree stage to the
running-best registers. A stalled bank keeps its read enable low, and the
SRAM wrapper's contract is that its read data holds meanwhile, so a stall
resumes with no replay. The candidate count and signature make any lost or
repeated candidate visible at the register port.

5 Vectors, extrapolation and projection
=======================================

Two 256x64 single-port banks hold the vectors of two block rows. During a
motion job the search fills one bank while the vector writer drains the
other to memory. During a field job the vector reader fills one bank while
the extrapolator reads the other. 256 entries cover frames up to 4,096
pixels wide.

The extrapolator scales both components by the field's time ratio and rounds
half to even to quarter pixels. The projector reads the 17x17 source window
of each block, shifts it bilinearly by the quarter-pixel fraction, and writes
the 16x16 block at its displaced address, 8 pixels a cycle. A displaced row
spans at most two 32-byte beats, so a block takes at most 32 beats. The
projector reads one single beat for each of the 17 window lines of a block
and holds 36 lines to hide the read latency. Its datapath takes 34 cycles a
block, two of them for window line 0, which only feeds the line-above
register. The extrapolator saturates its results to 16 bits, which no legal
frame size reaches.

The block is sized for a NoC stop that returns the first R beat of a burst
60 clk cycles after its address handshake and a write response 8 cycles
after the burst's last W beat. The testbench's memory model uses these
latencies.

5.1 Field projection time
-------------------------

At 8 pixels a cycle a block of 16 rows takes 32 cycles, so a 1920x1080 field
of 8,160 blocks takes 261,120 cycles, and 0.22 ms at 1.188 GHz is 261,360
cycles. The testbench run ``field_1080p`` projects a whole 1920x1080 field
as one field job, with no backpressure. Its vector field takes 341,294
cycles (41.8 a block, 0.2873 ms), read from ``FIELD_CYCLES``. The time
depends on the vectors through the write channel cycles below. A block whose
rows all span two beats takes 34 datapath cycles and 16 write channel
cycles, so a field in which every row spans two beats takes about 50 cycles
a block, 0.34 ms for 8,160 blocks. The field profile
(``make field-profile``), a trace of the same run taken outside the
testbench, puts each of its cycles into one cause, as given in the following
table.

=============================================  ========  ==========
Cause                                          Cycles    Per block
=============================================  ========  ==========
Datapath, output rows that write               256,288   31.41
Datapath, output rows that write nothing       4,832     0.59
Datapath, top window line                      16,320    2.00
Source lines, request in flight                1,012     0.12
Write channel, W or AW register held           62,730    7.69
Block vector (read, extrapolation, address)    0         0
Job start and end                              112       0.01
Total (``FIELD_CYCLES``)                       341,294   41.83
=============================================  ========  ==========

The write channel holds the datapath for one cycle on each row that spans
two beats, because the projector loads a row's address and its first beat
in the same cycle and the write master drives a first beat no earlier than
the cycle after it loads the burst's address. These stalls fall mid-block
(58,822 cycles) and at block turns (3,908). The waits for source lines fall
mid-block (793), at block turns (109) and at block-row turns (110). The change that removes the
write channel cycles, line 0 and the rows that write nothing is given in the
Orangewood-ASW Field Rate Plan.

5.2 Full-field test
-------------------

The vector field of run ``field_1080p`` resembles the search's output on a
real scene and is made by the reference model. The whole frame pans by
(+7, -2) pixels, and the objects in the following table move against it.
199 stray blocks (2.5%, drawn with seed 7) take any vector within the
search's reach of +-38 pixels, as occlusions and flat areas give. A later
row of the table is drawn over an earlier one, and stray blocks over both.
Each entry holds dx and dy as 4 times the forward motion in whole pixels, a
cost of 200 to 600 for the pan, 600 to 1,500 for an object and 4,000 to
16,000 for a stray block, and zero in bits 63:48.

==========  ===========  ========  ===============  ==============
Object      First block  Blocks    Motion (pixels)  dx, dy
==========  ===========  ========  ===============  ==============
pan         (0, 0)       120 x 68  (+7, -2)         +28, -8
left        (0, 8)       5 x 12    (-38, +4)        -152, +16
top         (44, 0)      16 x 4    (+5, -38)        +20, -152
static      (100, 4)     10 x 3    (0, 0)           0, 0
right       (112, 24)    8 x 12    (+38, -7)        +152, -28
crossing    (60, 36)     12 x 12   (+27, +19)       +108, +76
converging  (74, 38)     6 x 8     (-33, +12)       -132, +48
bottom      (16, 60)     16 x 8    (-11, +38)       -44, +152
rising      (84, 62)     12 x 6    (+9, -26)        +36, -104
==========  ===========  ========  ===============  ==============

``TIME_RATIO`` is 21845 (about 2/3), so most scaled vectors carry a
quarter-pixel fraction. At that ratio 23 blocks are displaced past the left
edge, 79 past the right, 134 past the top and 48 past the bottom, 54,984
pixels are written by more than one block, and 86,830 are written by none
and keep the preload. The source plane and the preload are formula planes,
in which pixel (x, y) is the top byte of lowbias32(seed XOR (y << 16 | x)),
with seeds 5EED0001h and 5EED0002h. The testbench builds both and compares
the FNV-1a signature of each of the 1,080 written lines with the model's.

6 Memories
==========

The block contains exactly the ten SRAM macros in the following table.

=============  ========================  ==============  =====  =============================
Group          Macro                     Size (um)       Count  Wrapper
=============  ========================  ==============  =====  =============================
Window banks   ``fakeregfile_128x64``    8.36 x 33.6     8      ``asw_sram_1r1w_128x64``
Vector banks   ``fakeram_256x64``        16.72 x 42.0    2      ``asw_sram_1rw_256x64``
=============  ========================  ==============  =====  =============================

The macro area is 3,652 um2. Both macros have only a typical Liberty view, so
timing through them carries a 10% derate and every figure that rests on them
is an estimate. The project's behavioural models have the LEF's pins, and
their read data holds in every cycle without a read. Each SRAM counts as
3 mW in the IR-drop analysis.

7 Timing budgets
================

The budgets at SS are derived in the following table from the 841.75 ps
period, 25 ps of setup uncertainty and the 5% late derate.

=====================================  ===========  ==================================
Path                                   Inside (ps)  Derivation
=====================================  ===========  ==================================
Register to register, ``clk``          about 760    (841.75 - 25) / 1.05, less setup
Logic and wire per pipeline stage      about 600    after clock to output and setup
AXI4 input or output                   about 450    60% of the period, then as above
AXI4-Lite input or output              about 775    50% of 1683.5 ps, then as above
``field_strobe``                       about 500    65% of the period, then as above
=====================================  ===========  ==================================

Every AXI4 port is registered at the north edge, every AXI4-Lite port at the
west edge, and the strobe at the west edge.

8 Floorplan
===========

The core is a 3:2 rectangle, wider than tall. It was sized at RTL freeze
from the cell area of the scan-swapped netlist, with its clock gates, plus
the macro area, divided by the starting utilization of 0.56, on the row and
track grid. The outline is fixed in the flow settings from then on, so a
later RTL change raises the utilization and never the outline.

The RTL was frozen at commit 2fc8a2c (``SAD_ELEMENTS`` = 12), which gives the
outline in the following table. The die is exactly 3:2. The west, east and
south margins are 2.16 um and the north margin is 0.72 um, because the core
must start where the row grid and the M4 tracks meet (a multiple of 2.16 um),
so that the window banks sit on the core's south edge with their pins on
tracks. The limit on the die area is 25,756.4 um2.

===================  ==============
Outline              Value
===================  ==============
Die width            195.48 um
Die height           130.32 um
Die area             25,475.0 um2
Core width           191.16 um
Core height          127.44 um
Core area            24,361.4 um2
===================  ==============

After the freeze an RTL change needs a reason from a report, a review or a
failing test. The changes since the freeze are listed in the following
table.

=========  ==========================================  ==============================================
Commit     Change                                      Reason
=========  ==========================================  ==============================================
c1b9388    The fetch unit registers the window banks'  The write data crossed the die from the fetch
           write data, address and enable, and the     logic to the SRAM pins and missed setup by
           landed counts follow the registered         28.8 ps at SS (run R2).
           writes one cycle later.
c1b9388    Each window bank's word in the crossbar's   One gate clocked 512 registers along the whole
           output register has its own clock gate.     bank row, whose branch arrived up to 160 ps
                                                       late (run R2).
=========  ==========================================  ==============================================

The data flow runs from the north edge down to the banks, up into the array
and back north to the write master, and the floorplan follows it:

- The eight window banks form a row along the south edge as four facing
  pairs, one of each pair mirrored, whose pin edges share a channel of about
  10 um. The bank output registers and the crossbar sit in the band above.
- The SAD array sits north of the bank row, with its segment registers at
  the centre of the element groups, and the minimum tree at its east side.
- The two vector banks stand one above the other at the east edge with their
  pins facing west, toward the minimum tree and the vector logic.
- The fetch unit and the read master sit in the north-west under the
  ``m_axi_rd_*`` pins, and the projector and the write master in the
  north-east under the ``m_axi_wr_*`` pins.
- The register file and the job controller sit at the west edge beside the
  ``s_axil_*`` pins. The scan ports are on the south edge.

Macros keep a 2 um halo. While the cells are spread, a further 1.5 um strip
along each window bank's pin edge is kept empty, so that the channels keep
room for the hold buffers of the bank inputs, which the clock tree stage
adds there, and for the repairs at global route. The macro obstructions cover M1
to M4 and leave M5 to M7 free above them.

Signals route on M1 to M7. Power uses M1 and M2 rails, M5 to M7 straps over
the SRAMs, whose supply pins are M4 straps, and M8 and M9 straps, and the
block's supply pins are its M9 straps. The static drop from the M9 pins is at
most 2.5% on each rail at SS. The core clock enters at the north centre and
is built as one balanced tree with at most 80 ps of skew, and the SRAM clock
pins hang on the register tree. Delay chains at the branch roots balance it
in steps of one buffer, and the Vt flavour of each clock buffer and gate
(R, L or SL, with one footprint) trims what the steps leave, at the tree, at
global route and again on the extracted design.

9 Test
======

Every flip-flop is in one of eight scan chains, stitched by placement and
balanced within 5%. A chain that passes between ``clk`` and ``lite_clk``
registers does so through a lockup latch. Clock gates are explicit instances
of the kit's ICG cell, with the test enable tied to ``scan_en``. The scan
ports stand in the RTL with the outputs held low until insertion. At most 25%
of the cells are SLVT.
