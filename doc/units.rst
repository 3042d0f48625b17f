..
   ===========================================================================
   units.rst -- unit boundaries and internal handshakes of asw
   ===========================================================================

=================================
Orangewood-ASW Unit Interfaces
=================================

1 Hierarchy
===========

The top ``asw`` holds the units below. Every unit runs on ``clk`` except the
register file, which runs on ``lite_clk``. The search engine is grouped in
``asw_motion`` so that the top sees one motion unit.

====================  ====================================================
Module                Contents
====================  ====================================================
``asw``               Top, reset registers, port handshake gating, wiring
``asw_axil_regs``     AXI4-Lite slave, registers, interrupt (``lite_clk``)
``asw_job_ctrl``      Command handshake, shadow configuration, strobe,
                      job sequencing, stop and drain, job counters
``asw_motion``        ``asw_fetch``, ``asw_search_ctrl``, ``asw_bank_xbar``,
                      ``asw_sad_array``, ``asw_min_tree``, eight window banks
``asw_vector_store``  Two vector banks, vector writer, vector reader
``asw_extrapolator``  Time scaling of vectors
``asw_projector``     Source fetch, bilinear shift, write packing
``asw_axi_read``      AXI4 read master shared by three requesters
``asw_axi_write``     AXI4 write master shared by two requesters
``asw_clock_gate``    Wrapper of the kit's ICG cell
``asw_sram_*``        Wrappers of the two SRAM macros
====================  ====================================================

2 Conventions
=============

Every unit receives its domain's reset from a register in the top, one
cycle behind the pin. Signals between units are registered at the driving
unit unless a row says otherwise. A ``valid``/``ready`` pair transfers in a cycle in which both are
high. A pulse is high for one ``clk`` cycle. Every unit that holds job state
returns it to idle while ``job_flush`` is high, exactly as on ``rst_n``,
and ignores its other inputs meanwhile, except the two masters, which drain
(section 6).

Every clock gate is an ``asw_clock_gate`` instance with ports ``clk``,
``enable``, ``rst_n``, ``test_enable`` and ``gated_clk``. The wrapper ORs
``!rst_n`` into the enable, so every gated register sees the reset.
``test_enable`` is tied to ``scan_en``.

3 Register file to job controller
=================================

The register file drives the configuration and command levels below from
``lite_clk`` registers, and the job controller drives the acknowledgements
and events from ``clk`` registers. Each side registers the other's signals
before any logic, and the shadow loads straight from the ``cfg_`` signals.
Every core-to-register pulse is two ``clk`` cycles long, so exactly one
``lite_clk`` edge sees it. The job controller ignores a command level for
five ``clk`` cycles from the start of its acknowledgement, and for three
cycles after a core reset ends.

==========================  =====  =======  ==============================================
Signal                      Dir    Width    Meaning
==========================  =====  =======  ==============================================
``cfg_frame_width``         r->c   13       ``FRAME_SIZE`` 12:0
``cfg_frame_height``        r->c   13       ``FRAME_SIZE`` 28:16
``cfg_cur_full_base``       r->c   27       ``CUR_FULL_BASE`` 31:5
``cfg_cur_half_base``       r->c   27       ``CUR_HALF_BASE`` 31:5
``cfg_cur_quarter_base``    r->c   27       ``CUR_QUARTER_BASE`` 31:5
``cfg_ref_full_base``       r->c   27       ``REF_FULL_BASE`` 31:5
``cfg_ref_half_base``       r->c   27       ``REF_HALF_BASE`` 31:5
``cfg_ref_quarter_base``    r->c   27       ``REF_QUARTER_BASE`` 31:5
``cfg_full_stride``         r->c   11       ``FULL_STRIDE`` 15:5
``cfg_half_stride``         r->c   11       ``HALF_STRIDE`` 15:5
``cfg_quarter_stride``      r->c   11       ``QUARTER_STRIDE`` 15:5
``cfg_vector_base``         r->c   27       ``VECTOR_BASE`` 31:5
``cfg_vector_stride``       r->c   11       ``VECTOR_STRIDE`` 15:5
``cfg_source_base``         r->c   27       ``SOURCE_BASE`` 31:5
``cfg_dest_base``           r->c   27       ``DEST_BASE`` 31:5
``cfg_channel_stride``      r->c   11       ``CHANNEL_STRIDE`` 15:5
``cfg_time_ratio``          r->c   16       ``TIME_RATIO`` 15:0
``cmd_motion``              r->c   1        ``COMMAND.MOTION_START`` waiting
``cmd_field``               r->c   1        ``COMMAND.FIELD_ARM`` waiting
``cmd_stop``                r->c   1        ``COMMAND.STOP`` waiting
``ack_motion``              c->r   1        Clear ``MOTION_START`` (2-cycle pulse)
``ack_field``               c->r   1        Clear ``FIELD_ARM`` (2-cycle pulse)
``ack_stop``                c->r   1        Clear ``STOP`` (2-cycle pulse)
``event_bits``              c->r   6        ``IRQ_STATUS`` set pulses (2 cycles)
``status_bits``             c->r   4        ``STATUS`` bits 3:0
``counter_*``               c->r   32 each  The read-only counters of 0x54 to 0x70
==========================  =====  =======  ==============================================

4 Job controller to units
=========================

The job controller holds the shadow configuration, loaded in the cycle
before a start pulse and stable for the whole job. Its signals are named as
in the following table, each with the width of its source.

==========================  ===========================
Shadow signal               Source
==========================  ===========================
``job_frame_width``         ``cfg_frame_width``
``job_frame_height``        ``cfg_frame_height``
``job_cur_full_base``       ``cfg_cur_full_base``
``job_cur_half_base``       ``cfg_cur_half_base``
``job_cur_quarter_base``    ``cfg_cur_quarter_base``
``job_ref_full_base``       ``cfg_ref_full_base``
``job_ref_half_base``       ``cfg_ref_half_base``
``job_ref_quarter_base``    ``cfg_ref_quarter_base``
``job_full_stride``         ``cfg_full_stride``
``job_half_stride``         ``cfg_half_stride``
``job_quarter_stride``      ``cfg_quarter_stride``
``job_vector_base``         ``cfg_vector_base``
``job_vector_stride``       ``cfg_vector_stride``
``job_source_base``         ``cfg_source_base``
``job_dest_base``           ``cfg_dest_base``
``job_channel_stride``      ``cfg_channel_stride``
``job_time_ratio``          ``cfg_time_ratio``
==========================  ===========================

========================  ======  =====  =================================================
Signal                    From    Width  Meaning
========================  ======  =====  =================================================
``motion_start``          ctrl    1      Pulse, motion job begins
``field_start``           ctrl    1      Pulse, field job begins
``job_field``             ctrl    1      Level, the current job is a field job
``job_flush``             ctrl    1      Level, stop or error draining (section 6)
``motion_done``           motion  1      Pulse, the last vector has left ``asw_motion``
``vectors_written``       vstore  1      Pulse, the last vector row has been handed to
                                         ``asw_axi_write``
``field_blocks_done``     proj    1      Pulse, the last block has been handed to
                                         ``asw_axi_write``
``read_idle``             rd      1      Level, no read burst outstanding
``write_idle``            wr      1      Level, no write burst or response outstanding
``read_error``            rd      1      Pulse, a beat returned SLVERR or DECERR
``write_error``           wr      1      Pulse, a response was SLVERR or DECERR
``read_beat``             rd      1      Pulse, one R beat taken
========================  ======  =====  =================================================

A motion job is done when ``motion_done`` and ``vectors_written`` have both
been seen and ``write_idle`` is high. A field job is done when
``field_blocks_done`` has been seen and ``write_idle`` is high.

5 Data paths
============

5.1 Read requesters
-------------------

``asw_fetch`` (inside ``asw_motion``), the vector reader (inside
``asw_vector_store``) and ``asw_projector`` each own one request port of
``asw_axi_read``, prefixed ``fetch_rd_``, ``vread_rd_`` and ``proj_rd_``.

==================  =====  =====  ==================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ==================================================
``*_req_valid``     u->rd  1      Burst request
``*_req_ready``     rd->u  1      Burst taken
``*_req_addr``      u->rd  27     Address 31:5
``*_req_len``       u->rd  4      Beats minus one
``*_rsp_valid``     rd->u  1      A beat of this requester's burst
``*_rsp_data``      rd->u  256    Beat data
``*_rsp_last``      rd->u  1      Last beat of the burst
==================  =====  =====  ==================================================

A requester issues a burst only when it has room for all its beats, and
takes every beat in the cycle in which ``*_rsp_valid`` is high. Beats return
in request order per requester. ``asw_axi_read`` registers the AR outputs and
the R inputs at the port, keeps the requester of each outstanding burst in
order, and gives the vector reader priority over the projector.

5.2 Write requesters
--------------------

The vector writer (inside ``asw_vector_store``) and ``asw_projector`` each
own one port of ``asw_axi_write``, prefixed ``vwrite_wr_`` and ``proj_wr_``.

==================  =====  =====  ==================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ==================================================
``*_aw_valid``      u->wr  1      Burst address
``*_aw_ready``      wr->u  1      Address taken
``*_aw_addr``       u->wr  27     Address 31:5
``*_aw_len``        u->wr  4      Beats minus one
``*_w_valid``       u->wr  1      Data beat
``*_w_ready``       wr->u  1      Beat taken
``*_w_data``        u->wr  256    Beat data
``*_w_strb``        u->wr  32     Byte strobes
``*_w_last``        u->wr  1      Last beat of the burst
==================  =====  =====  ==================================================

A requester sends each burst's address before or with its first beat, and
its beats in order. The write master drives a burst's first beat on the
port no earlier than the cycle after it loads the burst's address.

5.3 Vectors into the store
--------------------------

``asw_motion`` hands each finished vector to ``asw_vector_store`` in raster
order of blocks.

==================  =====  =====  ==================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ==================================================
``vec_valid``       m->vs  1      Pulse, one vector
``vec_data``        m->vs  64     Entry as in the interface's vector field format
``vec_space``       vs->m  1      Level: the bank that the next vector enters has
                                  room, so a full-level round may start
==================  =====  =====  ==================================================

``vec_space`` is low while the next vector would begin a block row whose bank
still holds a row not yet handed to the write master. ``asw_motion`` includes
it in the stall before the first full-level round of each block, so a vector
is never offered to a full bank and ``vec_valid`` needs no ready.

5.4 Vectors into the projector
------------------------------

In a field job the vector reader fills one vector bank with a row while the
other is read out. Vectors pass in raster order through the extrapolator to
the projector by ``valid``/``ready`` pairs: ``fvec_*`` (raw entry, 64 bits)
from the store to the extrapolator and ``pvec_*`` (scaled dx and dy, 16 bits
each, quarter pixels) from the extrapolator to the projector.

5.5 Motion statistics
---------------------

``asw_motion`` drives ``candidate_count``, ``candidate_signature``,
``stall_cycles`` and ``stall_events`` (32 bits each), cleared by
``motion_start``, straight to the register file.

5.6 Window banks
----------------

Inside ``asw_motion`` the fetch unit writes the eight window banks and the
bank crossbar reads them. The fetch unit registers each bank's write enable,
address and data (576 flip-flops, each bank's data and address behind a clock
gate of its own), so the wires to the bank row start at registers placed
beside it. A window level counts as landed in the cycle in which its last
word is written into its bank, one cycle after the word leaves the fetch
logic, and the search reads a bank row only after it has landed. The
crossbar's output register takes the read data of each bank behind a clock
gate of its own, with the same enable, so that every gated branch of the
clock tree stays beside its bank.
