Release 1.0.1
=============

Release 1.0.1 is commit 8c57749. Its RTL, constraints, layout scripts and
settings are those of release 1.0 (a949d91). It adds the testbench phase
``queues`` to the second sign-off run (``+test=resets,handoff,queues``), the
design review's arguments for every surviving mutant, and a partial bound on
the station queues.

Sign-off
--------

In a clean clone of 8c57749, with ``build`` a link to an empty folder, on a
15-core machine, ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
ended with exit 0 after 6,503 s (108 minutes)::

    SIGNOFF PASS esc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    netsim                     PASS     91 s
    flat_timing_all            PASS     92 s
    layout_checks              PASS     19 s
    ir_split                   PASS      8 s
    top_place_check            PASS      5 s
    handoff                    PASS    132 s
    handoff_check              PASS     34 s
    SIGNOFF PASS powassan_esc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record rewrote ``runs/signoff.csv`` with the same 37 figures as release
1.0, to the digit, so the file did not change. The layouts are engine-r7
and top-r10 again: setup +102.5 ps (SS) and hold +16.5 ps (FF) in the
engine, setup +31.9 ps (SS) and hold +7.2 ps (FF, shift) at the top, power
35.2 and 291.6 mW, IR drop 0.33% and 0.71%. Flat timing passed in all 40
rows.

On that build, still at 8c57749, ``signoff run --release`` ran every check
of each level under the release bars, with nothing pending, the engine
with ``-j 5`` and the top with ``-j 8`` side by side::

    $ signoff run signoff/esc_engine.toml --release -j 5
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS esc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/powassan_esc.toml --release -j 8
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS powassan_esc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's run took 38 minutes and the top's 46. The record check held
every recorded figure of both levels.

Testbench and mutants
---------------------

The top's bench check ran the five runs in 30.6 s together (the limit is
40 s). The phase ``queues`` added about half a second to the second run.
``make bench-queue-depth BENCH_RUNS=+test=queues`` gives the deepest
occupancy 2, 2, 1 and 1 at stations 0 to 3.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, all and control
     - Survivors
   * - esc_engine
     - 100%, 100%
     - 100%, 90%
     - 97 and 100 (control)
   * - powassan_esc
     - 100%, 100%
     - 93.3% (28 of 30, one proved equivalent), 85% (17 of 20)
     - 9 and 25 (all), 96, 101 and 106 (control)

The design review (Mutants that survive) gives for each survivor the state
that it changes and why no input sequence at the top's ports changes an
output. The top's draw of this version of the sign-off command differs from
release 1.0's in one place: that draw's survivor 100 was the change of
engine 100 in one engine, which the current draw does not hold.

What did not change
-------------------

The station queues of stations 0 to 2 keep four entries. No schedule that
fills a third entry was found, and four entries are shown only to need an
empty credit pool at the next pair, so the queues were not cut and the item
stays open (design review, Station queue depths).
