..
   ===========================================================================
   r3_release.rst -- record of sign-off run R3 and release 1.0
   ===========================================================================

=====================================
Run R3: sign-off run of release 1.0
=====================================

1 Run
=====

R3 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of 5d77a60 with
an empty build folder. The clone was brought forward, with ``git pull``, to
015f989 and then 3426b67 while detailed routing ran, and to db786ad before
the sign-off run. Those commits change only the ECO stage script, the
pending list, the documents and the run records, and each reached the clone
before make read it, so every stage ran from the files of db786ad. The
flow took 109 minutes to the GDS (detailed route 40 and the ECO stage 41,
beside other runs), and the sign-off run 38 minutes. ``signoff run
signoff/asw.toml --release`` followed on the same build folder.

2 Result
========

The sign-off run ended::

    SIGNOFF OPEN asw (not signed off): 27 passed; open: mutants, electrical;
    not applicable: frozen, antenna, rebuilt, levels, record

The figures against R2 are given in the following table.

================================  ================  ================
Figure                            R2                R3
================================  ================  ================
Setup, worst of every corner      -28.8 ps          +5.8 ps (SS)
Hold, worst of every corner       -7.3 ps (FF)      +3.5 ps (FF)
Slew misses SS / TT / FF          379 / 123 / 158   288 / 30 / 36
Port register skew                78.0 ps           37.0 ps
Clock skew, sign-off figure       152.2 ps          123.6 ps
Core skew SS / FF, own check      160.2 / 97.8 ps   105.8 / 68.2 ps
RTL comparison                    861 unpaired      7 of 7 items
Placed cells after routing        71,799            74,352
Utilization                       61.7%             63.1%
Die                               195.48 x 131.76   195.48 x 130.32
Static IR drop at SS              1.27%             1.07%
Power, workload run               109.6 mW          108.9 mW
DRC beyond stock markers          0                 0
Mutants, all / control            24 of 30 / 85%    24 of 30 / 85%
================================  ================  ================

Setup and hold are met in both modes at SS, TT and FF on the extracted
parasitics. The ECO stage found hold at -19.0 ps (SS) and -7.8 ps (FF)
before its repair, and 159 cells closed it. The worst setup path runs from
the fetch unit's read alignment into the registered bank write data, and is
in ``r3_worst_paths.txt`` with the first hold path at FF.

The release run (``signoff run signoff/asw.toml --release``) on the same
build folder ended::

    SIGNOFF FAIL asw (not signed off): 28 passed; failed: mutants, electrical;
    not applicable: frozen, antenna, rebuilt, levels

Under the release bars nothing may stay open, so the two pending checks
fail there, with the same figures. The record check passed all 19 figures
against ``runs/signoff.csv``, as written by the sign-off run.

3 What stays open
=================

- Slew: 288 pins over 320 ps at SS (worst 416 ps, on crossbar lane logic),
  30 at TT and 36 at FF. The tree stage repairs slew on placement estimates
  with a 20% margin, and the ECO stage does not repair slew, because a
  long-wire buffer from ``repair_design`` on R2's database cost 25 ps of
  setup. No third attempt was made.
- Mutants: 24 of 30 at 12 elements. The six survivors were read against the
  RTL (Orangewood-ASW Verification Plan, section 7), and their proofs stop at
  the check's CPU limits, which ``patience`` does not raise.
- Core clock skew at SS: 105.8 ps against 80 (own check). The three
  attempts are in the record of runs K1 to K4.
- Field projection time: 0.2954 ms for a 1920x1080 field against 0.22 ms
  planned (bench, 43 cycles a block).

The global-route stage estimated -14.4 ps of setup on the ``m_axi_wr_wready``
input into the write master's skid-buffer clock gate, whose clock arrives
284 ps before the mean register arrival. Extracted, the path met setup,
and the sign-off run passed it.
