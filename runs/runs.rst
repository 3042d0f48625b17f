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

======  ==========================  =====  ===========  ==========  ============  =====  ========  =====  ======  ==========  =====
Run     RTL                         SAD    Stage        WNS (ps)    TNS (ps)      Hold   Overflow  DRC    Cells   Area (um2)  Util
======  ==========================  =====  ===========  ==========  ============  =====  ========  =====  ======  ==========  =====
P1      between 0b7d2da and         16     placement    -345.6      -728,664.8    --     --        --     82,880  11,453      --
        53a0a0f
P2      between 0b7d2da and         16     placement    -227.3      not kept      --     --        --     76,951  11,902.5    59.0%
        53a0a0f
P3      53a0a0f with later          16     placement    -4.0        -10.2         --     --        --     69,589  11,274.9    57.8%
        working-tree changes
P4      b5bf446                     16     placement    -0.5        -0.5          --     --        --     68,132  11,134.4    57.7%
P5      f9da875                     16     placement    0 (+0.4)    0             --     --        --     68,047  11,152.4    57.8%
P6      f9da875 with                12     placement    0 (+9.7)    0             --     --        --     63,490  10,408.1    57.7%
        ``SAD_ELEMENTS`` = 12
======  ==========================  =====  ===========  ==========  ============  =====  ========  =====  ======  ==========  =====

Cells are the placed cells without taps and end caps, and area is their cell
area. Utilization counts cells, taps and macros over the core. P1 was
stopped after placement without repair, so its count is the synthesized one.

2 Records
=========

The runs that changed the design have a record each, titled by run: P1 and
P2 (first placements), P3 and P4 (synthesis mapping and repair), P5 and P6
(sizing of the SAD array).
