Release 1.1 (832ab64): both grades
==================================

Release 1.1 builds the 1.0 GHz grade (esc_engine, powassan_esc) and the
1.1 GHz grade (esc_engine_1100, powassan_esc_1100) from one commit. The
testbench, the netlist benches and the model are those of release 1.0.2.

Build and sign-off
------------------

A clean clone of 832ab64, with ``build/`` an empty folder, on the 15-core
machine::

    make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It builds the two grades side by side, each one step at a time, and runs
the tops' sign-off in turn. The first attempt, at cc3357c's parent, stopped
after 24 s because the stock flow's rules raced under the two grades'
parallel make; cc3357c runs each grade's steps one at a time.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Sign-off figures
   * - esc_engine
     - SIGNOFF PASS, 28 passed
     - setup +102.5 ps (SS), hold +16.5 ps (FF), 35.2 mW, IR 0.33%
   * - esc_engine_1100
     - SIGNOFF PASS, 28 passed
     - setup +95.8 ps (SS), hold +16.2 ps (FF), 39.0 mW, IR 0.36%
   * - powassan_esc_1100
     - SIGNOFF PASS, 29 passed
     - setup +3.2 ps (SS), hold +9.3 ps (FF, shift), 323.1 mW, IR 0.79%;
       mutants 93.3% and 80%
   * - powassan_esc
     - SIGNOFF PASS, 29 passed (run again, see below)
     - setup +15.7 ps (SS), hold +1.1 ps (FF), 291.8 mW, IR 0.71%;
       mutants 93.3% and 85%

The own checks passed 7 of 7 in each grade (netsim, flat timing, layout
checks, IR split, top placement check, hand-off and its check). The
1.1 GHz grade ended with exit 0 after 8,734 s. In the 1.0 GHz grade, the
top's sign-off was killed by the kernel for want of memory at 5,204 s,
after its mutants had passed, because two ``signoff run --release`` runs of
the engines had been started beside it (the machine's 48 GB were used up).
Those two runs were stopped, and the top's sign-off was run again alone on
the same build::

    make signoff_top SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It passed after 3,180 s. ``make signoff`` itself therefore ended with exit
2; every level's own run passed.

The clone's final netlists and parasitics of top-r20, top-f11 and
engine-f1 are byte-identical to those of the runs in
``speed_grade.rst``, and engine-r7's DEF is release 1.0.2's. The recorded
figures are in ``runs/signoff.csv``, committed after the runs.

Release bars
------------

``signoff run --release`` on this build, still at 832ab64, with the
``runs/signoff.csv`` that the runs above recorded, each level into a folder
of its own. The two engines ran side by side with ``-j 7`` each, and then
the two tops one after the other with ``-j 7``, each alone on the machine::

    $ signoff run signoff/esc_engine.toml --release -j 7 --out DIR
    SIGNOFF PASS esc_engine: 29 passed

    $ signoff run signoff/esc_engine_1100.toml --release -j 7 --out DIR
    SIGNOFF PASS esc_engine_1100: 29 passed

    $ signoff run signoff/powassan_esc.toml --release -j 7 --out DIR
    PASS  mutants      2 of 2 items passed, 2002 s
    PASS  drc          3 of 3 items passed, 3477 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS powassan_esc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    $ signoff run signoff/powassan_esc_1100.toml --release -j 7 --out DIR
    PASS  drc          3 of 3 items passed, 3481 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS powassan_esc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Time
   * - esc_engine
     - SIGNOFF PASS, 29 passed
     - 2,008 s
   * - esc_engine_1100
     - SIGNOFF PASS, 29 passed
     - 2,260 s
   * - powassan_esc
     - SIGNOFF PASS, 30 passed
     - 3,493 s
   * - powassan_esc_1100
     - SIGNOFF PASS, 30 passed
     - 3,496 s

The record check held every recorded figure of each level, and the tops'
figures equal those of the sign-off runs above (setup +15.7 ps and hold
+1.1 ps at 1.0 GHz, setup +3.2 ps and hold +9.3 ps at 1.1 GHz). The top
mutant draws left the same survivors as the sign-off runs: 9, 25, 97, 102
and 107 at 1.0 ns, and 95 as well at 0.909 ns. Release 1.1 is therefore
recorded at 832ab64, with nothing pending in ``signoff/``.

CI
--

``make ci`` on a clean clone at 7ef06a2 passed its 12 steps in 739 s (12.3
minutes), while a ``make signoff`` ran beside it on the same machine, and
at 7b1decf, alone, in 549 s (9.2 minutes). With the directed test of the
drained status and its mutant added, it passed 14 steps on a clean clone at
3d46e0c in 567 s (9.5 minutes).
