..
   ===========================================================================
   design_review.rst -- review findings of the plan and their cover
   ===========================================================================

=============================
Orangewood-ASW Design Review
=============================

1 Result
========

The plan was reviewed before design work by reviews that received only the
requirements and the plan. They worked concrete cases by reading and
arithmetic, and reported faults with a failing case. A second review of the
plan added the cases of section 3. The plan was corrected for each finding,
and the following sections list the failing case, its severity, the fix, and
the test or run that covers it. "Bench" names a run of the top-level
testbench (Orangewood-ASW Verification Plan, section 3).

2 First review
==============

The findings of the first review are listed in the following table.

======  ===================================================  ========  ======================================================  ==========================================
ID      Failing case                                         Severity  Fix                                                     Cover
======  ===================================================  ========  ======================================================  ==========================================
DR-01   At 24 SAD elements one read carries seven            serious   ``SAD_ELEMENTS`` is offered as 12, 16 or 20 only        Bench ``workload``: ``block_cycles``;
        reference words, so the half and full levels stay                                                                      the throughput goal of sign-off
        at two rounds and a block needs 110 to 121
        cycles against 107
DR-02   Whole quarter windows and one current row a beat     serious   Quarter window as a sliding strip, current rows of      Bench ``workload``: ``READ_BEATS``
        need 116 beats a block, close to a 124-cycle slot              two blocks a beat: about 75 beats a block               and ``block_cycles``
DR-03   A packed quarter operand needs four bytes from two   serious   Quarter segments hold two rows, each element has a      Bench ``workload``: bit-exact vectors,
        rows at one offset, and the sixteenth element's                2:1 select on its upper four bytes, 17 + 5 quarter      count of 339 a block
        use gave 34 leftover rounds                                    rounds
DR-04   A core reset during a motion job leaves about 70 R   serious   ``rst_n`` is the ARESETn of both masters; a stop        Bench ``resets``, ``stop``
        beats and part of a write burst owed to the next               drains the owed beats and closes an open burst with
        job                                                            zero strobes
DR-05   With the stall freezing only the SAD stages, a       serious   The stall freezes the whole search pipeline, and the    Bench ``stall_phases``,
        round that ends before a stall is taken repeatedly             SRAM read data holds as a stated contract               ``backpressure``: count and signature
        by the minimum tree
DR-06   A reset that arrives while a clock gate is closed    serious   Every clock gate's enable includes the reset; resets    Bench ``resets`` (during a stall and
        never reaches the registers behind it                          last at least four cycles                               idle); four-state reset simulation
DR-07   A registered READY of 1 completes a handshake at     serious   Every READY and master VALID is ANDed with its          Bench ``resets``
        the edge that resets the logic behind it                       domain's reset pin; reset budgets of 25%                (accesses offered across the reset's
                                                                                                                               first edge, an ID read in the first
                                                                                                                               cycle after it); sign-off timing of
                                                                                                                               the reset ports
DR-08   ``lite_clk`` lags ``clk`` by the controller's        serious   A 0 to 150 ps window as uncertainty between the         Sign-off timing at SS and FF
        divider, which a generated clock without a source              clocks; configuration crosses only through a shadow
        path does not model                                            taken at job start
DR-09   The last block row of a 1080-line frame would read   moderate  The nearest-pixel rule holds for every fetch            Bench ``odd_height``: the memory model
        up to nine lines past the plane                                                                                        fails any read outside the planes
DR-10   Four bank pairs, the vector pair and halos need      serious   Vector banks on the east edge; the bank row is about    Floorplan check in CI; placed design
        158 to 166 um against a 161 um core                            113 um wide
DR-11   The IR limit is shared between levels, and the       serious   M5 to M7 macro grids over the SRAMs, counted in the     Sign-off ``ir`` at SS; congestion at
        SRAMs' M4 supply pins need M5 to M7 straps that                routing budget; 2.5% for this block's own drop          global route
        the plan counted as free
DR-12   A 30-bit compare-select takes about 390 ps at SS,    moderate  Four tree stages, the first level beside each pair      Placed timing at SS
        so three levels in one stage cannot fit                        of elements
DR-13   About 1,300 SRAM inputs and the shift paths need     moderate  Units planned at 42,000 cells with 8,000 held back;     Cell counts at synthesis and placement,
        thousands of hold buffers that the plan had no                 unused write-mask pins tied off                         flow runs P5, P6 and K2; the planned
        room for                                                                                                               size is corrected to the 64,439 placed
                                                                                                                               cells of run K2
DR-14   A small ``lite_clk`` tree against a deep ``clk``     moderate  The ``lite_clk`` tree is built to the ``clk``           Clock skew script; sign-off timing in
        tree adds about 200 ps of skew to every crossing               insertion delay at the crossing registers               both modes
DR-15   An outline sized before the scan swap starts at 58   serious   The core is sized from the scan-swapped netlist with    Floorplan check in CI (utilization of
        to 60% utilization                                             its clock gates                                         the placed scan netlist)
======  ===================================================  ========  ======================================================  ==========================================

3 Second review
===============

The cases of the second review are listed in the following table.

======  ===================================================  ========  ======================================================  ==========================================
ID      Failing case                                         Severity  Fix                                                     Cover
======  ===================================================  ========  ======================================================  ==========================================
SR-1    The winner offset points from the latest frame to    serious   The stored vector is forward motion, the negated full   Bench ``shift``: vectors and block
        the previous one, so a vector stored as the offset             winner, in the interface and the model                  positions computed in the bench from the
        projects moving objects backwards                                                                                      known motion
SR-2    Write backpressure longer than a block row lets the  serious   ``vec_space`` from the vector store joins the stall     Bench ``write_backpressure``
        search overwrite a vector bank not yet written out             before each block's first full-level round
SR-3    The register file accepts a start while the core     serious   Commands stay set in the ``lite_clk`` domain until the  Bench ``resets``
        is in reset, and the core drops it                             core takes them, so a start waits out the reset
SR-4    Pixels that no projected block covers keep an        moderate  Uncovered pixels are left unchanged, and the            Bench ``diverging``: preloaded pattern
        older field's content, which the plan left                     controller preloads the field buffer
        undefined
SR-5    Padding rows below a 1080-line frame are projected   serious   Pixels whose undisplaced position is outside the frame  Bench ``odd_height``: bottom block row
        over real pixels of the row above                              are not written; edge replication serves only the       moving up 4 lines of a 72-line frame
                                                                       bilinear neighbours
======  ===================================================  ========  ======================================================  ==========================================
