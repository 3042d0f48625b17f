..
   ===========================================================================
   runs.rst -- table of flow runs of asw
   ===========================================================================

=========================
Orangewood-ASW Flow Runs
=========================

1 Table
=======

Every run of the flow that decided something is listed in the following
table. All timing is setup at SS in the ``func`` mode with 5% derate and
25 ps of uncertainty, on ideal clocks after global placement and repair.
Hold, overflow and DRC are not reached before the clock tree and routing, so
those columns stay empty until then. The RTL column names the commit, or the
working tree between two commits where the run was made while the RTL was
being written.

===  =====================  ===  ============  ========  ==========  ====  ========  ===  ======  ==========  =====
Run  RTL                    SAD  Stage         WNS (ps)  TNS (ps)    Hold  Overflow  DRC  Cells   Area (um2)  Util
===  =====================  ===  ============  ========  ==========  ====  ========  ===  ======  ==========  =====
P1   between 0b7d2da and    16   placement     -345.6    -728,664.8  --    --        --   82,880  11,453      --
     53a0a0f
P2   between 0b7d2da and    16   placement     -227.3    not kept    --    --        --   76,951  11,902.5    59.0%
     53a0a0f
P3   53a0a0f with later     16   placement     -4.0      -10.2       --    --        --   69,589  11,274.9    57.8%
     working-tree changes
P4   b5bf446                16   placement     -0.5      -0.5        --    --        --   68,132  11,134.4    57.7%
P5   f9da875                16   placement     0 (+0.4)  0           --    --        --   68,047  11,152.4    57.8%
P6   f9da875 with           12   placement     0 (+9.7)  0           --    --        --   63,490  10,408.1    57.7%
     ``SAD_ELEMENTS`` = 12
C1   P6 database            12   clock tree    -50.9     -383        -158  --        --   80,731  --          --
C3   P6 database            12   clock tree    -53.7     -120        -164  --        --   80,731  --          --
C4   P6 database            12   clock tree    -76.2     -144        -164  --        --   79,073  --          63.8%
G1   C3 database            12   global route  -132.7    -16,176     -164  0         --   80,731  --          --
G3   C4 database            12   global route  -10.7     -10.7       -164  0         --   79,110  --          --
C5   7fa2924, flow between  12   clock tree    -79.2     not kept    -12   --        --   74,081  --          --
     d3397bf and daea7eb
C7   7fa2924, flow between  12   clock tree    -8.9      -143.9      -12   --        --   70,888  11,299.4    61.4%
     d3397bf and daea7eb
C8   7fa2924, flow daea7eb  12   clock tree    -8.1      -107.7      -12   --        --   70,886  11,299.3    61.4%
G4   C8 database            12   global route  -11.0     -19.1       -38   0         --   70,951  11,309.4    61.4%
R1   G4 database, flow      12   sign-off      -38.4     -1,003.6    -41   0         183  70,951  11,215.1    61.4%
     c3b031c
C11  7fa2924, flow acf42d2  12   clock tree    -0.5      -1.4        +2    --        --   70,139  11,235.8    61.1%
     with clock buffers
     placed
G11  C11 database           12   global route  -29.7     -69.0       +5    0         --   70,373  11,257.2    61.2%
C12  2fc8a2c                12   clock tree    -6.5      -29.3       +2    --        --   71,465  11,349.5    61.6%
G12  C12 database           12   global route  -2.5      -2.5        +2    0         --   71,799  11,385.2    61.7%
R2   G12 database, flow     12   sign-off      -28.8     -361.7      -7    0         0    71,799  11,291.0    61.7%
     e651034
C13  C12 database, slew     12   routed        -51.6     -1,767.5    -7    0         --   --      --          --
     repair at global
     route
K1   c1b9388, flow 4600ad5  12   clock tree    -9.2      -9.2        +3    --        --   73,565  11,652.2    62.8%
K1   K1 database, flow      12   global route  stopped   --          --    --        --   --      --          --
     with branch edits
     (EST-0104)
K1   K1 database, flow      12   global route  +0.4      0           +4    0         --   73,737  11,665.8    62.9%
     ed1a383
K1   K1 database            12   routed        -2.7      -3.7        -3    0         --   73,737  11,665.8    62.9%
K2   c1b9388, flow 2740e20  12   clock tree    -0.3      -0.3        +3    --        --   74,038  11,686.7    63.0%
K2   K2 database            12   global route  +17.2     0           +5    0         --   74,144  11,695.4    63.0%
K2   K2 database            12   sign-off      0 (+0.6)  0           -7    0         --   74,144  11,695.4    63.0%
     timing only
K3   K2 tree, leaf chains   12   global route  --        --          --    --        --   --      --          --
     (clock step only)
K4   K2 database, ECO       12   routed        +10.4     0           +2    0         --   74,313  --          --
     3426b67
R3   db786ad, fresh clone   12   sign-off      +5.8      0           +3.5  0         0    74,352  11,616.7    63.1%
T1   1709541, flow 1cd33ee  12   clock tree    -1.5      -1.5        +3    --        --   73,688  11,661.0    62.9%
T1   T1 database            12   global route  +2.0      0           +4    0         --   73,924  11,688.9    63.0%
T2   R3 routed database,    12   ECO to        --        --          --    --        --   --      --          --
     ECO 2339bf8                 legalization
R4   1709541, flow 120f54d  12   routed        +0.3      0           -8    0         0    73,924  11,688.9    63.0%
     fresh clone
R4   R4 database            12   ECO pass 1    -37.5     -130.7      -2    0         0    --      --          --
T3   R4 routed database,    12   ECO pass 1    -8.4      -8.4        -1    0         0    --      --          --
     ECO bf5251e
R5   c9b3710, fresh clone   12   sign-off      +13.9     0           +6.6  0         0    74,417  11,642.9    63.2%
E1   R5 routed database,    12   ECO pass 1    +18.1     0           +4.5  0         0    --      --          --
     ECO of this job
G1   R5 clock-tree          12   routed        -11.9     -28.1       -6.4  0         0    --      11,707.6    --
     database, slew
     margin 25%
E2   G1 routed database     12   ECO pass 1    +18.5     0           +7.7  0         0    --      --          --
E3   R5 routed database,    12   ECO, route    --        --          --    --        --   --      --          --
     clock nets held             stopped
E5   as E3, global routes   12   ECO, route    --        --          --    --        --   --      --          --
     restored with marks         stopped
E6   R5 routed database,    12   ECO, route    --        --          --    --        --   --      --          --
     every untouched net         not ended
     held in a scratch
     route
E7   R5 routed database     12   ECO pass 1    +1.1      0           +4.8  0         0    --      --          --
     rebuilt, held route,
     clock wires cleared
R6   b1a839d, fresh clone   12   sign-off on   -7.4      -21.4       +5.6  0         --   --      --          --
     (ECO not ended)             ECO pass 1
R7   b1a839d, R6's routed   12   sign-off      +7.3      0           +5.6  0         0    75,512  11,773.3    63.7%
     database, flow
     456c7eb
R8   a3b7b59, empty build,  12   sign-off      +7.6      0           +8.0  0         0    75,114  11,720.1    63.5%
     flow c4878bc, ECO
     pass 2 resumed,
     slew split ce4018d
===  =====================  ===  ============  ========  ==========  ====  ========  ===  ======  ==========  =====

From C1 on, setup is at SS with propagated clocks, and hold is the worse of
SS and FF (``FF`` hold is the worse in every run). Cells after C1 and C3 are
the placed count plus the 17,241 cells that each added. C4 and G3 are the
runs of the clock-tree and global-route scripts as committed.

Cells are the placed cells without taps and end caps, and area is their cell
area. Utilization counts cells, taps and macros over the core. P1 was
stopped after placement without repair, so its count is the synthesized one.

2 Records
=========

The runs that changed the design have a record each, titled by run: P1 and
P2 (first placements), P3 and P4 (synthesis mapping and repair), P5 and P6
(sizing of the SAD array), C1 to G3 (clock tree and global route), C5 to G4
(hold at the clock tree), R1 (first routed design and sign-off run), C9
to G12 (closing after the first sign-off), R2 and C13 (sign-off run of
the frozen RTL), K1 to K4 (closing after R2), R3 (sign-off run of
release 1.0), T1, T2 and R4 (slew and clock skew), T3 and R5 (the ECO
stage's reroute, sign-off run of release 1.1) and E1 to E5, G1, H1 and H2
(the ECO stage's held clock tree and touched-net route, and the slew margin
at global route), and E6 (the touched nets routed with every other net
held, record `runs/e6_eco_held_route.rst`), and E7 (the same held route
with new cells moved off clock wires and the wires on their pins freed,
record `runs/e7_eco_held_route.rst`), R6 (layout of the mended RTL, ECO
stage not ended, sign-off on its first pass, record `runs/r6_layout.rst`)
R7 (flavour repair, patch copy and route repair, sign-off run of
release 1.2, record `runs/r7_layout.rst`) and R8 (pin channels kept free in
global placement, layout of the RTL of a3b7b59, the ECO stage resumed after
a stop, the route repair stage's slew split, and its sign-off run, record
`runs/r8_layout.rst`).

From R1 on, timing is the sign-off run's, on extracted parasitics, and DRC
counts the markers of the kit's deck in rules that stock blocks do not
break.

3 Testbench and profile runs
============================

Runs of the testbench and of the field profile that gave a figure of the
documents are listed in the following table. The RTL of F1 and F2 is that
of release 1.1 (c9b3710), which these runs did not change. B1 to B4 have a
record, ``runs/b1_b4_still_throughput.rst``, and H1 to H6 have one,
``runs/h1_h6_read_hold.rst``. W1 and W2 ran the bench of 0a70cfb, whose RTL is
that of a3b7b59, and the two faulty copies of W1 were never committed.

===  ===========================================  ===========================================
Run  What was run                                 Result
===  ===========================================  ===========================================
F1   ``signoff run signoff/asw.toml --only        All twelve runs pass. ``field_1080p``:
     design,bench`` at 893cc50, and the gate-     ``FIELD_CYCLES`` 341,294 (41.8 a block,
     level check on the synthesized netlist       0.2873 ms). RTL time of the twelve runs
                                                  24.6 to 29.7 s, of ``field_1080p`` 8.8 to
                                                  10.9 s. Synthesized netlist: 27.5 to
                                                  33.1 s a start for ``field_1080p``
F2   ``make field-profile`` on the bench and      Every cycle of the job in one cause, total
     case of 893cc50 (``runs/field_profile_       equal to ``FIELD_CYCLES``. 7.69 cycles a
     1080p.txt``) and on ``workload``             block on the write channel, 2.00 on the top
     (``runs/field_profile_workload.txt``)        window line
B1   ``make bench-elements`` at 12, 16 and 20     ``still`` 130.0 cycles a block at 20
     elements on 442b12d                          against 128, fails. The other cases pass
B2   ``make bench-elements`` at 12, 16 and 20     At 20: 121.2 to 122.0 on ``noise``,
     elements on e04548f, and the twelve runs     ``block_motion`` and ``still``, 118.6 on
     by hand on its 20-element bench              ``workload``. 12 and 16 as B1. All pass
B3   ``signoff run signoff/asw.toml --only        Lock, design, bench and coverage pass;
     lock,design,bench,coverage,mutants`` at      mutants 24 of 30 with R7's six survivors;
     e04548f                                      bench figures as R7
B4   Probe of 38 frame pairs on B2's benches      All pass. At 20: 118.5 to 123.6 cycles a
     (pans, flat, two-beat offsets, 4 KB rows)    block; at 16 at most 136.8, at 12 190.0
H1   ``make bench-elements`` at 20 elements on    ``stall_phases +read_hold`` fails: the
     c18cc7d (``read_hold`` added)                flat job held after handshake 456 of 472
                                                  never ends. Every other run passes
H2   ``make bench-elements`` at 12, 16 and 20     All pass, cycles a block as B2, all 58
     elements on a3b7b59                          ``read_hold`` jobs end
H3   Probe of 1,088 held and one-block jobs at    All end, and the held jobs repeat the
     20 elements on H2's RTL (holds of 56 to      unheld jobs; on c18cc7d a flat 128x48
     5,000 cycles, whole ``noise`` case, flat     job never ends
     128x48 and 256x128, one-block spells)
H4   ``signoff run signoff/asw.toml --only        Lock, design, bench and coverage pass;
     lock,design,bench,coverage,mutants`` at      mutants 24 of 30 with R7's six survivors
     a3b7b59
H5   ``make check-rtl-equiv`` at a3b7b59 against  Equivalent, 22,810 and 22,870 cells, none
     b1a839d and against 0d5937e                  unproven
H6   ``make synth`` and ``signoff run ...         Twelve runs pass on the synthesized
     --only gatesim`` at a3b7b59                  netlist from four starts; no final
                                                  database to simulate
W1   ``signoff run ... --only bench`` at 0a70cfb  ``resets`` fails with the first ("irq
     on two copies of the RTL, one with            high after an IRQ_ENABLE write with byte
     ``IRQ_ENABLE`` written on byte strobe 1 and   strobe 0 low"), ``write_backpressure``
     one with the AW skid entry's length never     with the second ("WLAST 0 on beat 0 of a
     loaded                                        burst of 1"); the other fifteen items pass
W2   ``signoff run signoff/asw.toml --only        Lock, design, bench and coverage pass
     lock,design,bench,coverage,mutants`` at      (99.1% of lines, 97.9% of branches);
     0a70cfb                                      mutants 24 of 30 with R7's six survivors,
                                                  control 80%
===  ===========================================  ===========================================
