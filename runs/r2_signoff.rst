..
   ===========================================================================
   r2_signoff.rst -- record of the sign-off run of the frozen RTL
   ===========================================================================

==============================================
Run Record R2: Sign-off Run of the Frozen RTL
==============================================

1 Run
=====

R2 is ``make signoff`` in a fresh clone of commit e651034 (RTL 2fc8a2c), on
the stage databases of C12 and G12, whose stamps matched, so ``make gds``
rebuilt nothing. Detailed routing of G12 had taken 31 minutes on eight
threads and ended with no violation. The sign-off run took 36 minutes and
ended with:

::

  SIGNOFF OPEN asw (not signed off): 24 passed; open: mutants, rtl, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are in ``runs/signoff.csv``. The project's own checks then ran
on the final database: the scan shift passed on all eight chains, the
four-state reset check passed, and the final check failed its skew items.

2 Results
=========

The figures of R2 are compared with those of R1 in the following table.

===============================  ==============  ==============  ==========================
Figure                           R1              R2              Limit or goal
===============================  ==============  ==============  ==========================
Setup slack, ``func``, SS        -38.4 ps        -28.8 ps        0
Setup endpoints that miss        94              43              0
Hold slack, FF                   -40.9 ps        -7.3 ps         0
Hold endpoints that miss         41              30              0
Slew misses at SS                323             379             0 (320 ps)
Clock slew at TT                 71.7 ps         52.1 ps         60 ps
Port register skew, SS           72.4 ps         78.0 ps         42.1 ps
Clock skew, own check, SS        126.1 ps        160.2 ps        80 ps
Clock skew, own check, FF        96.8 ps         97.8 ps         80 ps
DRC markers beyond stock         183             0               0
Placed cells                     70,951          71,799          100,000
Utilization                      61.4%           61.7%           --
SLVT share                       0.6%            1.1%            25%
Power, ``workload`` run, SS      109.5 mW        109.6 mW        --
Static IR drop                   0.91%           1.27%           2.5%
===============================  ==============  ==============  ==========================

The six cut rows per via stack removed every ``M6.W.2`` marker and raised
the drop from 0.91% to 1.27%. The clock buffers placed at their loads
brought clock slew under its limit, and the repair at global route took
the hold misses from 41 to 30 and their worst from -40.9 to -7.3 ps.

3 What stays open
=================

- Setup: the fetch unit's writes into window banks 0, 1 and 6 and the
  crossbar's lane registers, up to -28.8 ps. Global route estimated -2.5 ps
  after repair with a 20 ps margin, so the extracted wires cost about 26 ps.
- Slew: 379 pins over 320 ps at SS, the worst 568 ps on a scan input in the
  crossbar. Slew was repaired on placement estimates only.
- Skew: the crossbar's ``bank_word`` registers arrive up to 731 ps at SS
  against 571 ps for the earliest register, and two of them end scan
  chains, which makes them port registers (78.0 ps from the mean). The
  balancing at the clock-tree stage put four delay buffers ahead of the
  crossbar's output clock gate, from placement estimates, and the routed
  tree behind the gate is slower than estimated (setup path to
  ``bank_word[367]`` at SS):

  ::

    1169.9 ^ clock_delay_66_3/Y (BUFx4_ASAP7_75t_R)
    1212.1 ^ u_motion.u_bank_xbar.u_output_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1269.7 ^ clkbuf_0_u_motion.u_bank_xbar.output_clk/Y (BUFx12_ASAP7_75t_R)
    1359.1 ^ clkbuf_1_1_0_u_motion.u_bank_xbar.output_clk/Y (BUFx12_ASAP7_75t_R)
    1440.4 ^ clkbuf_3_5_0_u_motion.u_bank_xbar.output_clk/Y (BUFx12_ASAP7_75t_R)
    1483.4 ^ clkbuf_leaf_16_u_motion.u_bank_xbar.output_clk/Y (BUFx8_ASAP7_75t_R)

  Balancing on global-route parasitics of the clock nets, or taking delay
  stages out of late branches after global route, is the next step.
- ``rtl`` and the mutant draw, as in R1.

Run C13 repaired slew and capacitance on the global-route estimates before
timing repair. Its routed design missed setup by 51.6 ps at SS (TNS
-1,767.5 ps) and hold by 6.7 ps at FF, so that change was taken back and
C12's flow stays.

No repair ran on the routed database. ``repair_timing`` inside an
incremental global route on the routed C11 design stopped with
``RSZ-0074`` again, on a net whose stored routes it could not follow
(``found route to 1 pins, expected 2``), so an ECO stage needs another
method, such as sizing and buffering by hand.
