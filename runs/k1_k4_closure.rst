..
   ===========================================================================
   k1_k4_closure.rst -- record of closure runs K1 to K4
   ===========================================================================

=====================================
Runs K1 to K4: closing after run R2
=====================================

1 Starting point
================

Sign-off run R2 left setup at -28.8 ps (SS), hold at -7.3 ps (FF), 379 pins
over the 320 ps slew limit at SS, port register skew of 78 ps against 42,
a core clock skew of 160.2 ps at SS, and 861 RTL registers without a partner
in the RTL comparison. The runs below took those misses one cause at a
time. Each ran in a build folder of its own from a copy of the work tree, on
eight threads.

2 Run K1: RTL, register names and slew margin
=============================================

Two RTL changes came from R2's reports (commit c1b9388). The fetch unit now
registers the window banks' write data, address and enable in a stage that
placement puts beside the bank row, because R2's worst endpoints were SRAM
write pins fed straight from the fetch logic in the north-west. The landed
counts follow the registered writes. Each bank word of the crossbar's output
register has its own clock gate, because one gate clocked 512 registers
along the whole bank row. The bench still measures 190 cycles a block.

Synthesis now maps register arrays one register a word before the generic
pass and keeps state machine encodings (``synth -nofsm``). The tree stage
repairs slew and capacitance with a 20% margin.

===============================  ==========  ==========
Figure                           R2          K1
===============================  ==========  ==========
Placed cells                     63,417      64,392
Tree stage, setup SS (ps)        -6.5        -9.2
Tree stage, delay chain buffers  896         655
Latest branch at the tree (ps)   624.6       562.9
Final, setup SS, flow (ps)       -28.8       -2.7
Final, hold FF, flow (ps)        -7.3        -2.5
Skew at SS, own check (ps)       160.2       102.0
Skew at FF, own check (ps)       97.8        68.3
===============================  ==========  ==========

The RTL comparison on K1's placed netlist then paired every register but
three, where R2 left 861 RTL and 629 netlist registers unpaired::

    note: 3 registers of the RTL have no partner: u_motion.u_fetch.read_words[1],
          u_motion.u_fetch.read_words[0], u_motion.u_fetch.pair_half_mark[0]
    fail registers: 505 of 16314 registers' next states differ from the RTL

Synthesis ties those three bits to 1: every load writes 1 into
``read_words[1:0]``, and ``pair_half_mark`` steps in twos from all ones.
Started free, they reach states that no run reaches. Listed under
``[[retimed]]``, the check passed all 7 items in 36 minutes, with 549 of
50,194 points resting on the random runs.

K1's floorplan had the trimmed margin at the south edge (1.08 um). The
window banks then moved 24 nm north onto the M4 tracks, and the floorplan
check failed (``is not on the south edge of the core``). The south margin
went back to 2.16 um and the north margin became 0.72 um, which keeps the
die exactly 3:2.

3 Late clock branches at global route
=====================================

The first version took chain buffers out of late branches inside the
global-route stage and added buffers to early ones. The resizer then
stopped::

    Clock branches: mean 577.5 ps, 22 chain buffers removed, 170 added, arrivals 577.7 to 665.5 ps
    [ERROR EST-0104] inconsistent parasitics state

The edits were made with odb, outside the resizer, and its estimates no
longer matched the netlist. The additions had also raised every branch
toward the latest one without closing the spread. The committed version
(``flow/clock_route.tcl``) only removes chain stages, from branches whose
latest register is a whole stage or more after the median, in a session of
its own, and the global-route stage then opens the saved database. On K1's
tree it removed one stage from the crossbar's bank 7 word branch (635.5 ps
against a median of 576.6) and one from the minimum tree's best-candidate
branch (612.9 ps). Global route then ended at +0.4 ps setup (SS) and
+4.4 ps hold (FF).

The minimum tree's branch spreads 50 ps inside itself, so taking a stage
out made its earliest registers the earliest of the design (479.5 ps at
SS, against 581.5 ps for the latest).

4 Run K2: layer RC fitted to extraction
=======================================

``scripts/rc_correlation.tcl`` compared, on R2's final database, the
routed estimates with the extracted SPEF net by net (72,401 of 72,776
nets). Extracted over estimated values of the signal nets, grouped by the
layer that carries most of each net, are given in the following table.

======  =======  ===========  ===========  =============
Layer   Nets     C, total     R, total     Elmore delay
======  =======  ===========  ===========  =============
M2      33,617   0.777        0.821        0.962
M3      22,125   0.920        0.850        0.938
M4      4,136    0.988        0.941        0.817
M5      1,011    1.071        0.969        0.872
M6      690      1.045        0.958        0.781
M7      93       1.135        0.971        0.944
======  =======  ===========  ===========  =============

Driver-to-sink resistance grew with fan-out, from 0.90 on one sink to 1.34
beyond 64, because the detailed route takes longer paths to the far sinks
of the broadcast nets than the global-route tree. Clock nets extracted
faster than estimated (Elmore delay 0.64 to 0.77). A least-squares fit of
the signal layers is now in ``set_parasitic_model``. On R2's database it
moves the estimate toward extraction, as the following table shows.

==============================  ========  ========
Parasitics (R2 database)        WNS (ps)  TNS (ps)
==============================  ========  ========
Estimate, platform layer RC     -2.5      -2.5
Estimate, fitted layer RC       -9.0      -18.7
Extracted                       -28.8     -361.7
==============================  ========  ========

About 20 ps of the gap stays, so global route keeps its 20 ps setup margin.

K2 is K1's RTL with the fitted RC and the final floorplan, without the
branch step of section 3. Its figures are given in the following table,
the last four from ``signoff run --only timing`` on its final database.

================================  ==========
Figure (K2)                       Value
================================  ==========
Placed cells                      64,439
Global route, setup SS (ps)       +17.2
Global route, hold FF (ps)        +5.0
Final, setup SS, flow (ps)        +0.6
Sign-off setup, every corner      met
Sign-off hold FF (ps)             -7.3 (40 endpoints)
Sign-off slew misses, SS          285 (worst 451 ps)
Sign-off clocks                   16 of 16
================================  ==========

Setup is met on extracted parasitics for the first time. Skew is 107.7 ps
at SS and 65.4 ps at FF. Measured branch by branch on the extracted design,
the branch means spread from 515 to 591 ps, and the projector's chunk 6
branch alone spreads from 486 to 549 ps inside its gated subtree.

5 Run K3: early clock leaves (rejected)
=======================================

On K2's tree the branch step was followed by a chain at the input of every
leaf net more than half a stage early against the latest leaf, to reach
inside large gated branches. It added 1,652 buffers to 1,941 leaves, and
the estimated spread grew::

    Clock sinks 523.9 to 633.1 ps, 2 chain buffers removed
    Clock leaves: 1941, latest mean 617.7 ps, 1652 delay buffers added
    Clock sinks after balancing: 590.2 to 710.2 ps

The 35 ps stage is too coarse at a leaf, whose input sees a small load, and
the chains moved the parents' loads. The step was taken out and K3 went no
further than global route.

6 Run K4: post-route ECO
========================

OpenROAD's repair on a routed database read back from disk restores the
global routes from the guides, and some restored routes miss pins::

    [WARNING GRT-0304] Fail to restore routing segments from guides ... pins are not covered

The resizer's buffer tree builder stops with RSZ-0074 when its tree reaches
fewer pins than the net has. ``flow/eco.tcl`` therefore repairs on the
extracted SPEF read at both corners. On R2's database a first version of
the script (with slew repair) moved the figures as given in the following
table, in 38 minutes on four threads, 29 of them in detailed route.

==========================  ==============  ==============
Figure (R2 database)        Before          After
==========================  ==============  ==============
Setup SS (ps)               -28.8 / -361.7  -25.6 / -170.7
Hold FF (ps)                -7.3            +3.0
Slew misses SS / FF         379 / 158       68 / 62
Cells added                 --              88 slew, 197 hold buffers
==========================  ==============  ==============

Its worst path then ran through a long-wire buffer that ``repair_design``
had put ahead of 79 loads, whose new nets have no parasitics until the
final extraction. The committed stage repairs setup and hold only.

K4 ran that stage on K2's routed database. Rerouting only the touched nets
stopped three times, each time on the scan-enable pin of a cell that the
ECO had not touched, the second time after that cell's nets had lost their
wires::

    [ERROR DRT-1231] Pin u_projector.g_chunk\[8\].line_q\[438\]$_DFF_P_/SE does not have access point
    DRT-1231, attempt 1: 5 nets routed again: ...
    [ERROR DRT-1231] Pin u_motion.u_bank_xbar.segment_round\[2\]$_DFF_P_/SE does not have access point

A site of padding beside the new cells did not prevent it. The committed
stage routes the design globally again after the repair and reroutes every
signal net from those guides. K4's figures, the flow's timing on the
extracted SPEF before and after the stage, are given in the following
table.

==========================  ==============  ==============
Figure (K2 database)        Before          After (K4)
==========================  ==============  ==============
Setup SS (ps)               +0.6            +10.4
Hold SS (ps)                -6.2            +7.9
Hold FF (ps)                -7.3            +2.1
Slew misses SS / FF         285 / 0         279 / 0
Cells added                 --              169
Run time, peak memory       --              44 min, 16.0 GB
==========================  ==============  ==============

The detailed route took 37 of the 44 minutes, beside another run's.

7 Core clock skew
=================

Three attempts have been made on the 80 ps skew target at SS: one clock
gate per bank word in the crossbar (160.2 to 107.7 ps, K2), chain stages
taken out of late branches on routed estimates (102.0 ps, K1), and chains at
early leaves (rejected in K3). FF meets the target in K1 and K2. What is
left comes from the spread inside large gated subtrees, which the tree
builder balances on its own estimates, and from the 35 ps grain of the
delay chains at the branch roots.
