Release 1.1.1: both grades
==========================

Release 1.1.1 keeps the RTL, testbench, model, limits, outlines and pins of
release 1.1. It changes the flow: one shared extraction for every step
that times or writes parasitics (``runs/extraction.rst``), the router's
timer set to time gate inputs one by one, a planned ``ring_clk`` tree with
trimmed taps (``runs/ring_tree.rst``), clk taps trimmed by the tap buffer's
size, hand-off SDCs that carry the flow's reference pins, the sign-off
comparison in the hand-off check (``runs/agreement.rst``), and one machine
lock for ``make ci``, ``make signoff`` and ``make release`` with heavy steps
started by their recorded peak memory.

Build and sign-off
------------------

A clean clone of 57df92c, with ``build/`` an empty folder and nothing else
running, on the 15-core, 48 GB machine::

    make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It builds the two grades side by side, each one step at a time, and every
heavy step starts only where its recorded peak fits the free memory, so
the four sign-off runs took turns. ``make signoff`` exited 0 after 11,633 s
(3 h 14 min; 76,034 s of user time, 6.7 cores on average). The 1.1 GHz
grade ended with exit 0 after 8,456 s, the 1.0 GHz grade after 11,633 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Sign-off figures
     - Time, peak memory
   * - esc_engine
     - SIGNOFF PASS, 28 passed
     - setup +102.5 ps (SS), hold +16.5 ps (FF), 35.2 mW, IR 0.33%
     - 2,073 s, 20.0 GB
   * - esc_engine_1100
     - SIGNOFF PASS, 28 passed
     - setup +95.8 ps (SS), hold +16.2 ps (FF), 39.0 mW, IR 0.36%
     - 2,476 s, 20.2 GB
   * - powassan_esc
     - SIGNOFF PASS, 29 passed
     - setup +47.6 ps (SS), hold +6.3 ps (FF, shift), 291.2 mW, IR 0.71%;
       mutants 93.3% and 85%
     - 3,169 s, 23.2 GB
   * - powassan_esc_1100
     - SIGNOFF PASS, 29 passed
     - setup +11.3 ps (SS), hold +6.9 ps (FF, shift), 322.4 mW, IR 0.79%;
       mutants 93.3% and 80%
     - 3,306 s, 23.3 GB

Peak memory is that of the whole process tree, sampled every 2 s by
``scripts/machine.py``; the table ``runs/peak_memory.csv`` holds it with
the layout steps' peaks (top ECO 2.2 GB, engine views 1.5 and 1.6 GB).
With ``--record`` the record check does not apply; the runs wrote the tops'
new figures into ``runs/signoff.csv`` (setup +47.6 ps against release 1.1's
+15.7 ps at 1.0 GHz, +11.3 ps against +3.2 ps at 1.1 GHz). The engines'
figures are release 1.1's.

The top mutant draws left the survivors of release 1.1: 9, 25, 97, 102 and
107 at 1.0 ns, and 95 as well at 0.909 ns.

The own checks passed 7 of 7 in each grade (netsim, flat timing, layout
checks with the clock report, IR split, top placement check, hand-off and
its check). The hand-off check's sign-off comparison passed 36 of 36
engine items and 62 of 62 top items at 1.0 GHz, and 36 of 36 and 60 of 60
at 1.1 GHz, against the sign-off runs above.

The clone rebuilt the development layouts byte for byte: the engines' DEFs
are those of release 1.1 (engine-r7, engine-f1), the tops' placed and final
DEFs and netlists those of top-r24 and top-f15, and the SPEFs differ from
theirs in the date line only. Every figure measured on top-r24 and top-f15
(``runs/ring_tree.rst``, ``runs/agreement.rst``) therefore holds for this
build.

Release bars
------------

``make release`` has not run in full. On the build above, with the
``runs/signoff.csv`` that its runs recorded (committed at 0655d1e, which
the clone then checked out), the two tops' release steps ran one after the
other under the machine lock, each alone on the machine with ``-j 7``::

    scripts/machine.py lock /tmp/powassan-esc.lock -- \
        make release_powassan_esc release_powassan_esc_1100 SIGNOFF_JOBS=7

These are the rules that ``make release`` runs for the tops, each into its
own folder under ``build/release/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Time, peak memory
   * - powassan_esc
     - SIGNOFF PASS, 30 passed (record 21 of 21)
     - 3,334 s, 26.3 GB
   * - powassan_esc_1100
     - SIGNOFF PASS, 30 passed (record 21 of 21)
     - 2,980 s, 23.6 GB

The 1.0 GHz top's release run peaked 3.1 GB above its sign-off run; both
peaks are in ``runs/peak_memory.csv``, where ``make release`` reads them.
The engines' release bars and one whole ``make release`` are still to run;
with the recorded peaks (20.0 and 20.2 GB) the two engines may start side
by side, and the whole run should take about 2.6 hours.
