..
   ===========================================================================
   interface.rst -- ports, registers and memory formats of asw
   ===========================================================================

============================
Orangewood-ASW Interface
============================

1 Overview
==========

The block ``asw`` estimates block motion between the two latest rendered
luma frames (a motion job), then scales the vector field to the display time
of one colour field and forward-projects that channel of the latest frame
(a field job). It reads frames and writes vectors and fields over two AXI4
masters, and is configured over an AXI4-Lite slave. This document gives what
is seen at the ports and in the registers, fully enough to verify the block
from. The numbers of the design itself (cycle budgets, memories, floorplan)
are derived in the Orangewood-ASW Specification.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and scan ports are listed in the following table.

================  =====  ======  ================================================
Port              Dir    Width   Description
================  =====  ======  ================================================
``clk``           in     1       Core clock, 1.188 GHz (841.75 ps)
``rst_n``         in     1       Core reset, synchronous, active low
``lite_clk``      in     1       AXI4-Lite clock, ``clk`` divided by two
``lite_rst_n``    in     1       AXI4-Lite reset, synchronous, active low
``field_strobe``  in     1       Field-time strobe, ``clk`` domain
``irq``           out    1       Interrupt, level, ``lite_clk`` domain
``scan_en``       in     1       Scan enable, 0 in functional mode
``scan_in``       in     8       Scan chain inputs
``scan_out``      out    8       Scan chain outputs, held low before insertion
================  =====  ======  ================================================

``lite_clk`` is the controller's divide-by-two of the source of ``clk`` and
rises 0 to 150 ps after the ``clk`` edge that it follows, at the block's
pins. Every path between the two domains is timed as a synchronous path.

Both resets are synchronous and must be held low for at least four cycles of
their own clock. The block registers each reset pin once, so its logic enters
and leaves reset one cycle of that clock after the pin. ``rst_n`` is also the ARESETn of both AXI4 masters and
``lite_rst_n`` the ARESETn of the AXI4-Lite slave.

2.2 AXI4 read master
--------------------

The read master fetches luma windows during a motion job and vectors and
source pixels during a field job. Its ports are listed in the following
table. ``ARSIZE`` is 5 (32 bytes) and ``ARBURST`` is INCR on every request,
so those signals are not ports and the integration ties them.

=========================  =====  ======  ==========================================
Port                       Dir    Width   Description
=========================  =====  ======  ==========================================
``m_axi_rd_araddr``        out    32      Burst address, 32-byte aligned
``m_axi_rd_arlen``         out    8       Beats minus one
``m_axi_rd_arvalid``       out    1       Address valid
``m_axi_rd_arready``       in     1       Address ready
``m_axi_rd_rdata``         in     256     Read data, byte 0 in bits 7:0
``m_axi_rd_rresp``         in     2       Read response
``m_axi_rd_rlast``         in     1       Last beat of a burst
``m_axi_rd_rvalid``        in     1       Read data valid
``m_axi_rd_rready``        out    1       Read data ready
=========================  =====  ======  ==========================================

All requests carry one ID, so read data returns in request order. A burst
never crosses a 4 KB boundary and is at most 16 beats long. ``RREADY`` is
high whenever ``rst_n`` is high, because every burst is issued only once its
data has room. No address outside the planes that the registers describe is
ever read (section 4.3).

2.3 AXI4 write master
---------------------

The write master writes vector rows during a motion job and projected blocks
during a field job. Its ports are listed in the following table. ``AWSIZE``
is 5 and ``AWBURST`` is INCR, tied by the integration.

=========================  =====  ======  ==========================================
Port                       Dir    Width   Description
=========================  =====  ======  ==========================================
``m_axi_wr_awaddr``        out    32      Burst address, 32-byte aligned
``m_axi_wr_awlen``         out    8       Beats minus one
``m_axi_wr_awvalid``       out    1       Address valid
``m_axi_wr_awready``       in     1       Address ready
``m_axi_wr_wdata``         out    256     Write data, byte 0 in bits 7:0
``m_axi_wr_wstrb``         out    32      Byte strobes
``m_axi_wr_wlast``         out    1       Last beat of a burst
``m_axi_wr_wvalid``        out    1       Write data valid
``m_axi_wr_wready``        in     1       Write data ready
``m_axi_wr_bresp``         in     2       Write response
``m_axi_wr_bvalid``        in     1       Response valid
``m_axi_wr_bready``        out    1       Response ready
=========================  =====  ======  ==========================================

All writes carry one ID. ``WVALID`` of a burst never rises before its
``AWVALID``, and its first beat can be taken before the address, as AXI4
allows. A burst never crosses a 4 KB boundary and is at most 16 beats long.
Bytes whose strobe is low are left unchanged in memory.

2.4 AXI4-Lite slave
-------------------

The register file is reached over the AXI4-Lite slave, whose ports are
listed in the following table.

=========================  =====  ======  ==========================================
Port                       Dir    Width   Description
=========================  =====  ======  ==========================================
``s_axil_awaddr``          in     8       Write address, byte address
``s_axil_awvalid``         in     1       Write address valid
``s_axil_awready``         out    1       Write address ready
``s_axil_wdata``           in     32      Write data
``s_axil_wstrb``           in     4       Write strobes
``s_axil_wvalid``          in     1       Write data valid
``s_axil_wready``          out    1       Write data ready
``s_axil_bresp``           out    2       Write response
``s_axil_bvalid``          out    1       Write response valid
``s_axil_bready``          in     1       Write response ready
``s_axil_araddr``          in     8       Read address, byte address
``s_axil_arvalid``         in     1       Read address valid
``s_axil_arready``         out    1       Read address ready
``s_axil_rdata``           out    32      Read data
``s_axil_rresp``           out    2       Read response
``s_axil_rvalid``          out    1       Read data valid
``s_axil_rready``          in     1       Read data ready
=========================  =====  ======  ==========================================

A write is taken when both its address and its data are valid, and
``AWREADY`` and ``WREADY`` rise together for one cycle. One write and one
read can be outstanding at a time, and the two proceed independently.
Address bits 1:0 are ignored. A write with a strobe low leaves that byte of
the register unchanged. A read whose address handshake is in the same
``lite_clk`` cycle as the handshake of a write to that register returns the
value from before the write, and a read one cycle later returns the new
value.

The responses are given in the following table.

==========================================  ===========  =============
Access                                      Response     Effect
==========================================  ===========  =============
Read or write of a register in section 3    OKAY (00)    as described
Write to a read-only register               SLVERR (10)  none
Read or write of an unmapped address        DECERR (11)  none, data 0
==========================================  ===========  =============

2.5 Handshakes in reset
-----------------------

Every READY output and every master VALID output is its registered value
ANDed with the reset pin of its domain, so no port accepts or offers a
transfer in a cycle in which that reset is low. The AXI4 masters use
``rst_n`` and the AXI4-Lite slave uses ``lite_rst_n``. ``RREADY`` and
``BREADY`` are high in every cycle in which ``rst_n`` is high, including the
first cycle after it rises while the masters are still in reset, which is
safe because the NoC side resets with ``rst_n`` and no request is
outstanding. ``AWREADY``, ``WREADY`` and ``ARREADY`` are first high in the
third ``lite_clk`` cycle in which ``lite_rst_n`` is high.

3 Registers
===========

3.1 Map
-------

The registers are listed in the following table. RW1S bits are set by
writing 1 and cleared by the block. W1C bits are cleared by writing 1.
Configuration registers are read back as written, with their unused bits
zero. Every register resets on ``lite_rst_n`` to the value shown, except the
read-only status and counters of the core domain, which reset on ``rst_n``.

=======  =========================  ======  ===============  =================================
Offset   Name                       Access  Reset            Contents
=======  =========================  ======  ===============  =================================
0x00     ``ID``                     RO      0x4153_5701      Block identifier
0x04     ``COMMAND``                RW1S    0                Commands, section 3.2
0x08     ``STATUS``                 RO      0                State, section 3.3
0x0C     ``IRQ_STATUS``             W1C     0                Events, section 3.4
0x10     ``IRQ_ENABLE``             RW      0                Event enables, same bits
0x14     ``FRAME_SIZE``             RW      0                Width 12:0, height 28:16
0x18     ``CUR_FULL_BASE``          RW      0                Latest frame, full level
0x1C     ``CUR_HALF_BASE``          RW      0                Latest frame, half level
0x20     ``CUR_QUARTER_BASE``       RW      0                Latest frame, quarter level
0x24     ``REF_FULL_BASE``          RW      0                Previous frame, full level
0x28     ``REF_HALF_BASE``          RW      0                Previous frame, half level
0x2C     ``REF_QUARTER_BASE``       RW      0                Previous frame, quarter level
0x30     ``FULL_STRIDE``            RW      0                Row pitch of full-level planes
0x34     ``HALF_STRIDE``            RW      0                Row pitch of half-level planes
0x38     ``QUARTER_STRIDE``         RW      0                Row pitch of quarter-level planes
0x3C     ``VECTOR_BASE``            RW      0                Vector field
0x40     ``VECTOR_STRIDE``          RW      0                Row pitch of the vector field
0x44     ``SOURCE_BASE``            RW      0                Channel plane of the latest frame
0x48     ``DEST_BASE``              RW      0                Projected field
0x4C     ``CHANNEL_STRIDE``         RW      0                Row pitch of source and field
0x50     ``TIME_RATIO``             RW      0                Field time ratio 15:0, Q1.15
0x54     ``CANDIDATE_COUNT``        RO      0                Candidates scored, last motion job
0x58     ``CANDIDATE_SIGNATURE``    RO      0                Candidate signature, section 4.5
0x5C     ``STALL_CYCLES``           RO      0                Cycles with the search stalled
0x60     ``STALL_EVENTS``           RO      0                Stalls begun
0x64     ``MOTION_CYCLES``          RO      0                Cycles of the last motion job
0x68     ``FIELD_CYCLES``           RO      0                Cycles of the last field job
0x6C     ``STROBES_MISSED``         RO      0                Strobes that started no job
0x70     ``READ_BEATS``             RO      0                R beats taken, last motion job
0x74     ``BUILD``                  RO      SAD elements     ``SAD_ELEMENTS`` in bits 7:0
=======  =========================  ======  ===============  =================================

Base registers hold byte addresses whose bits 4:0 are zero, and stride
registers hold byte pitches whose bits 4:0 are zero and that are below
65,536. Bits 4:0 of both, and bits 31:16 of the stride registers, read as
zero and ignore writes. The counters at 0x54 to 0x64 and 0x70 are cleared
when a motion job starts, and ``FIELD_CYCLES`` when a field job starts.
``STROBES_MISSED`` is cleared only by ``rst_n``, and two strobes missed in
one cycle are counted over two consecutive cycles. ``MOTION_CYCLES`` and
``FIELD_CYCLES`` count the ``clk`` cycles in which ``STATUS.BUSY`` is set
for a job of their kind, the drain of a stop included. The counters wrap at
2^32.

3.2 COMMAND
-----------

The command bits are listed in the following table. A command bit stays set
in the ``lite_clk`` domain until the core domain takes the command, and the
bit then clears. Reading ``COMMAND`` shows the commands still waiting.

=====  ================  ===================================================
Bit    Name              Meaning
=====  ================  ===================================================
0      ``MOTION_START``  Run a motion job on the configured frame pair
1      ``FIELD_ARM``     Arm a field job, started by the next strobe
2      ``STOP``          Stop the running job, or do nothing when idle
=====  ================  ===================================================

The core takes ``MOTION_START`` when it is idle and no strobe is waiting for
an armed field job, and it clears the bit as the job starts. It takes
``FIELD_ARM`` when a strobe starts the field job, and clears the bit then. It
takes ``STOP`` at once. A stop of a running job ends with the ``STOPPED``
event (section 4.6), and a stop while idle clears the bit with no event. A
``STOP`` written while a stop or an error drains is taken and has no further
effect. Because a waiting command is a level in the ``lite_clk`` domain, a
command written while ``rst_n`` is low waits and is taken after the core
reset ends.

3.3 STATUS
----------

The status bits are listed in the following table.

=====  ==================  =================================================
Bit    Name                Meaning
=====  ==================  =================================================
0      ``BUSY``            A job is running or draining
1      ``FIELD_JOB``       The running job is a field job (0 when idle)
2      ``STROBE_WAITING``  A strobe arrived during a job and is waiting
3      ``STOPPING``        A stop or an error is draining the masters
=====  ==================  =================================================

3.4 IRQ_STATUS and IRQ_ENABLE
-----------------------------

The events are listed in the following table.

=====  =================  ==================================================
Bit    Name               Set when
=====  =================  ==================================================
0      ``MOTION_DONE``    A motion job has written its last vector row
1      ``FIELD_DONE``     A field job has written its last block
2      ``STOPPED``        A job ended early on ``STOP`` or on an error
3      ``READ_ERROR``     A read beat returned SLVERR or DECERR
4      ``WRITE_ERROR``    A write response returned SLVERR or DECERR
5      ``STROBE_MISSED``  A strobe started no job (section 4.7)
=====  =================  ==================================================

``MOTION_DONE`` shows in ``IRQ_STATUS`` from the fourth or fifth ``clk`` edge
after the edge that takes the job's last write response. ``FIELD_DONE``
shows from the fourth or fifth ``clk`` edge after the later of two edges,
the edge that takes the job's last write response and the edge at which its
last block leaves the datapath. The second is the later one where the last
rows of the last block write nothing, because they lie below the frame or
are displaced out of it, as in every field whose height is not a multiple
of 16. A motion job on a frame outside the ranges of section 4.1 can end later,
once its last read has returned.
A strobe that is missed on arrival shows as ``STROBE_MISSED`` from the fourth
or fifth ``clk`` edge after the edge that first samples it high, and a
waiting strobe that is missed when a job ends shows from the fifth or sixth
``clk`` edge after the edge from which that job's ``MOTION_DONE`` or
``FIELD_DONE`` counts. A read
whose address handshake is at the edge at which an event first shows
returns it.

``FIELD_DONE`` shows at most 90 ``clk`` cycles after the later of the job's
last R beat and its last write response.
``READ_ERROR`` and ``WRITE_ERROR`` are set together with ``STOPPED`` once the
drain has ended (section 4.6), which can be hundreds of cycles after the
error response when write responses are slow.

A write to ``IRQ_STATUS`` takes effect at the ``lite_clk`` edge after its
handshake, and an event set at that same edge stays set. A write whose
handshake is at the edge at which an event first shows clears it.

``irq`` is a ``lite_clk`` register of the OR of the ``IRQ_STATUS`` bits whose
``IRQ_ENABLE`` bits are set, so it follows both registers one ``lite_clk``
cycle later. It stays high for one cycle after a write clears the last
enabled event. When a write whose handshake is at the edge at which an event
first shows clears that event, ``irq`` is high for one cycle while
``IRQ_STATUS`` already reads zero.

4 Operation
===========

4.1 Frames and planes
---------------------

A frame is ``W`` by ``H`` full-resolution pixels (``FRAME_SIZE``). ``W`` is a
multiple of 32 from 64 to 4,096 and ``H`` lies from 32 to 4,096. Outside
these ranges the vectors and fields are undefined, but every job still ends.
Every plane holds one byte a pixel, row by row, at its base address with its
own stride. Pixel (x, y) of a plane is at byte ``base + y * stride + x``.
The luma strides can take any value, 0 and values below the plane's width
included. ``CHANNEL_STRIDE`` must be at least ``W`` bytes, because no two
pixels of a field may share a byte.

A motion job reads three pyramid levels of two luma frames: the latest frame
(``CUR_*``) and the previous one (``REF_*``). The level sizes are given in the
following table. The pyramid is built by the controller, and the block only
reads it.

===========  ===============  =====================
Level        Width            Height
===========  ===============  =====================
Full         ``W``            ``H``
Half         ``W / 2``        ``ceil(H / 2)``
Quarter      ``W / 4``        ``ceil(H / 4)``
===========  ===============  =====================

A field job reads one colour channel of the latest frame (``SOURCE_BASE``)
and writes the projected field (``DEST_BASE``), both ``W`` by ``H`` with the
pitch ``CHANNEL_STRIDE``.

4.2 Blocks and vectors
----------------------

The full-resolution frame is divided into 16x16 blocks, ``BX = W / 16``
across and ``BY = ceil(H / 16)`` down. Block (bx, by) has its origin at
(16 bx, 16 by). The vector field has one 64-bit entry a block, row by row,
entry bx of row by at byte ``VECTOR_BASE + by * VECTOR_STRIDE + 8 bx``.
``VECTOR_STRIDE`` must be at least ``W / 2`` bytes. The entry is laid out as
in the following table.

=======  ======  ===========================================================
Bits     Field   Meaning
=======  ======  ===========================================================
15:0     dx      Forward horizontal motion, signed, quarter pixels
31:16    dy      Forward vertical motion, signed, quarter pixels
47:32    cost    Full-level SAD of the winning candidate, unsigned
63:48    0       Zero
=======  ======  ===========================================================

The vector is forward motion, from the previous frame to the latest one. An
object that moves 8 pixels to the right between the two frames has dx = +32.

4.3 Motion search
-----------------

Each block is searched at three levels. At each level a candidate offset
(dx, dy) pairs the block of the latest frame with the block of the previous
frame displaced by (dx, dy), and scores the sum of absolute differences
(SAD) of its pixels. The levels are given in the following table.

========  =========  ===================  ===================  ============
Level     Block      Block origin         Candidate offsets    Candidates
========  =========  ===================  ===================  ============
Quarter   4x4        (4 bx, 4 by)         qx, qy in -8..+8     289
Half      8x8        (8 bx, 8 by)         2 q + (-2..+2)       25
Full      16x16      (16 bx, 16 by)       2 h + (-2..+2)       25
========  =========  ===================  ===================  ============

Here q is the quarter winner and h the half winner. A level's winner has the
lowest SAD. A tie goes to the smaller ``|ox| + |oy|``, where (ox, oy) is the
offset from the centre of that level's search (the offset itself at the
quarter level), and then to the earlier candidate in raster order, smaller oy
first and then smaller ox. With f the full winner, the stored vector is
``dx = -4 f.x`` and ``dy = -4 f.y``, and cost is the SAD of f.

Every pixel read outside a plane takes the value of the nearest pixel of that
plane (its coordinates clamped to the plane). This holds for the previous
frame's candidates, for the latest frame's blocks in a last block row and for
the projector's sources. No read leaves the planes: every beat that the read
master fetches is a 32-byte word that holds at least one pixel of a plane row
(or one entry of a vector row) that the job uses.

4.4 Field projection
--------------------

A field job takes each block's vector v and scales it by the field's time
ratio r (``TIME_RATIO``, unsigned Q1.15, so r = TIME_RATIO / 32768):

``e = round_half_even(v * TIME_RATIO / 32768)``

for each component, in quarter pixels. With ``ix = e.x >> 2`` (arithmetic),
``fx = e.x & 3`` and likewise ``iy`` and ``fy``, pixel (i, j) of block
(bx, by), for i and j from 0 to 15, is written to
``(X, Y) = (16 bx + i + ix, 16 by + j + iy)`` with the value

``((4-fx)(4-fy) S(x, y) + fx(4-fy) S(x-1, y) + (4-fx) fy S(x, y-1) + fx fy S(x-1, y-1) + 8) >> 4``

where ``(x, y) = (16 bx + i, 16 by + j)`` and ``S`` is the source plane with
the nearest-pixel rule. The pixel is written only when (X, Y) lies inside
the frame and its own position (x, y) lies inside the frame, so the rows of
a last block row below ``H`` are never written. Blocks are written in raster
order, and where two blocks land on one pixel the later block's value is the
one in memory. Pixels that no block writes are left unchanged, so the
controller must preload the field buffer with the latest frame's channel
before a field job.

4.5 Candidate count and signature
---------------------------------

Every candidate scored at every level adds 1 to ``CANDIDATE_COUNT`` and its
term to ``CANDIDATE_SIGNATURE`` (sum modulo 2^32), so a job of n blocks
gives a count of 339 n. The term of a candidate is the 32-bit value
``{level[1:0], (oy + 8)[4:0], (ox + 8)[4:0], 4'b0000, sad[15:0]}``, with
level 1 for quarter, 2 for half and 3 for full, and (ox, oy) the offset from
the centre of that level's search. The signature does not depend on the
order in which candidates are scored, so a lost or repeated candidate shows
as a wrong count or signature whatever the stalls were.

4.6 Jobs, stop and errors
-------------------------

One job runs at a time. At its start the core copies every configuration
register into a shadow, and configuration written during a job is used by
the next job. A job started from idle uses every configuration write whose
handshake comes before that of its ``COMMAND`` write. A job that waits
behind another copies the configuration in the cycle after the edge from
which the other job's ``MOTION_DONE`` or ``FIELD_DONE`` counts (section 3.4),
so it uses a write whose handshake is before that edge and not one at or
after it.

A motion job reads both frames and writes the whole vector field, then sets
``MOTION_DONE``. A field job reads the vector field, projects every block
and sets ``FIELD_DONE``. The done event follows the last write response.

A ``STOP`` command or an error response on either master ends the job early.
The block issues no further read or write address, takes and discards every
read beat still owed, completes each write burst whose address it has sent
with beats whose strobes are all zero, and waits for every write response.
It then sets ``STOPPED`` (and ``READ_ERROR`` or ``WRITE_ERROR`` for an error)
and is idle. Memory written before the stop keeps what was written. The next
job starts from a clean state.

4.7 Field strobe
----------------

A rising edge of ``field_strobe`` is one strobe. Its outcome is given in the
following table.

=========================================  ============================================
State at the strobe                        Outcome
=========================================  ============================================
Idle, field job armed                      The field job starts
Idle, no field job armed                   ``STROBE_MISSED``, count + 1
Job running, no strobe waiting             Strobe waits (``STROBE_WAITING``)
Job running, a strobe already waiting      ``STROBE_MISSED``, count + 1
=========================================  ============================================

When a job ends with a strobe waiting, the armed field job starts at once.
If no field job is armed by then, the waiting strobe counts as missed. A
waiting strobe takes precedence over a waiting ``MOTION_START``.

For a job that ends with ``MOTION_DONE`` or ``FIELD_DONE``, a strobe first
sampled high at or before the edge from which that event counts (section
3.4) counts as arriving during the job, and one first sampled at the next
edge finds the block idle.

4.8 Resets of one domain
------------------------

A reset of one domain alone has the effects given in the following table.

==================================  =========================================================
Reset                               Effect
==================================  =========================================================
``rst_n`` alone                     The running job is abandoned with no event, both
                                    masters and the NoC side of them reset, the core counters
                                    and ``STATUS`` clear. Waiting commands and configuration
                                    in the ``lite_clk`` domain are kept, and a waiting
                                    ``MOTION_START`` or ``FIELD_ARM`` is taken after the reset.
                                    A waiting strobe is lost.
``lite_rst_n`` alone                Registers, waiting commands, ``IRQ_STATUS`` and ``irq``
                                    clear. A running job goes on with its shadow
                                    configuration, and its done event is set if it ends after
                                    the reset has ended. Events during the reset are lost.
==================================  =========================================================

A reset ends at the first edge of its clock that samples its pin high. An
input first sampled at that edge or later, a strobe included, is served
normally.

4.9 Requests that meet
----------------------

Where two requests meet on one register or resource, the outcome is given in
the following table.

=============================================  ==============================================
Requests                                       Outcome
=============================================  ==============================================
Two projected blocks on one pixel              The later block in raster order is in memory
``STOP`` and ``MOTION_START`` waiting, idle    ``STOP`` clears with no event, the job starts
A job ends in the cycle ``STOP`` is taken      The done event is set, and ``STOP`` counts as
                                               a stop while idle
An error response in the last cycle of a job   The job ends with ``STOPPED`` and the error
An error response while a stop drains          ``STOPPED`` and the error event together
A write of 1 to a ``COMMAND`` bit in the       The bit stays set, so the command runs again
cycle in which the core takes that command
A write of 1 to an ``IRQ_STATUS`` bit as its   Section 3.4
event is set
Configuration written while a job runs         Used by the next job (section 4.6)
A strobe during a job, or twice                Section 4.7
A reset of one domain                          Section 4.8
=============================================  ==============================================

