Sign-off of the 1.0 GHz levels with the release 1.1.1 flow
==========================================================

Whole ``signoff run`` (signoff 1.6d, ``-j 6`` and ``-j 7``) of esc_engine
and top-r24 in the development build, on the layouts and views that the
scripts of 76f88a0 make: engine-r7's layout with views from the shared
extraction, and top-r24. The engine ran while CI ran beside it; the top ran
alone. Peak memory was 23.2 GB (engine) and 23.5 GB (top), over 2,532 s and
3,395 s.

The engine passed. The top passed every check but ``record``: its setup
slack, +47.6 ps, is outside the 0.02 ns that the check allows around
release 1.1's recorded +15.7 ps. ``runs/signoff.csv`` holds release 1.1's
figures until a ``make signoff`` with ``SIGNOFF_FLAGS=--record`` records
the new ones. Its hold slack was +6.3 ps, power 291.2 mW, IR drop 0.71%
and clock slew 26.8 ps.

``make handoff_agreement`` against these two runs: 24 of 24 items of the
engine and 50 of 50 of the top within 5 ps (worst slacks per mode and
corner, mean clock arrivals and the engines' clock pin arrivals). ``make
bad_agreement`` fails as made: ``FAIL hold func FF: project 0.0141 ns,
sign-off 0.0200 ns, -5.9 ps``.

``make own_checks`` on the same build passed 7 of 7 (netsim, flat timing,
layout checks, IR split, top placement check, hand-off and its check, which
now holds the sign-off comparison) in 8.3 minutes.

At 1.1 GHz, esc_engine_1100 (engine-f1's layout, views from the shared
extraction) then passed its whole sign-off, SIGNOFF PASS with 29 checks,
in 2,370 s at 22.0 GB, and top-f15 has had only ``--only
slack,electrical`` (setup +11.3 ps, hold +6.9 ps). The sign-off comparison
fails there on output ports alone: the engine's worst setup at FF, on
``hand_score[21]``, reads 12.5 ps worse in the project (23 of 24 items
pass), and the top's worst hold at FF, on ``south_ready``, 9.1 ps worse.
The top's own checks passed 5 of 7 before the engine's run, the hand-off
and its check failing on this comparison (README, What is open).

The top's run, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        9 of 9 items passed, 58 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  crossings    10 of 10 items passed, 132 s
    PASS  grid         7 of 7 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 371 s
    PASS  macros       7 of 7 items passed, 383 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 386 s
    PASS  slack        36 of 36 items passed, 388 s
    PASS  corners      11 of 11 items passed, 388 s
    PASS  power        4 of 4 items passed, 552 s
    PASS  lvs          7 of 7 items passed, 642 s
    PASS  gatesim      10 of 10 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 811 s
    PASS  clocks       16 of 16 items passed, 811 s
    PASS  constrained  19 of 19 items passed, 811 s
    PASS  sdc          21 of 21 items passed, 811 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  rtl          6 of 6 items passed, 1001 s
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  mutants      2 of 2 items passed, 1919 s
    PASS  drc          3 of 3 items passed, 3382 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       20 of 21 items passed, 0 s
    SIGNOFF FAIL powassan_esc (not signed off): 29 passed; failed: record

The engine's verdict line::

    SIGNOFF PASS esc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
