Release 1.0.2
=============

Release 1.0.2 is commit 18e1c2f. Its RTL, constraints and the layout's
settings and scripts are those of release 1.0.1 (8c57749), except for
where the top's pins are placed. It makes two things right before the
testbench is locked for a 1.1 GHz grade: the testbench's crossing sweeps
follow both clock periods, and every top pin is placed from a committed
table.

What changed since 1.0.1
------------------------

- The testbench derives every window, count and spacing that spans both
  clocks from ``clk_period`` and ``ring_period`` and prints each sweep's
  range in ``clk`` cycles and in ns. Each ``clk`` edge is timed from time
  zero, so that 0.909 ns keeps its mean. At 1.0 ns the five runs reset at
  the same instants as before and give the same figures. The ranges at 1.0,
  0.909 and 1.25 ns, and a testbench race that the exact 0.909 ns period
  exposed and that is fixed, are in the design review (Reset tests).
- The specification (Clocks, resets and modes) gives the clock ratios
  that the design supports and checks the minimum resets at ratios 5 and
  5.5.
- Every top pin is placed from the pin table ``flow/powassan_esc/pins.csv``,
  generated from the final DEF of release 1.0.1. ``make handoff_check``
  holds the abstract to it pin by pin, and ``make handoff_bad_input``
  shows it failing with one pin moved by 96 nm. The rebuilt top, top-r11,
  has the netlist and SPEF of top-r10 byte for byte, and its DEF differs
  only in the pins' placement status (``top_pins.rst``).
- The integration notes give each build's mean clock arrivals and scan
  chain polarity, and the design review carries the speed grade's
  findings S1 to S4 and s1 to s4.

Sign-off
--------

In a clean clone of 18e1c2f, with ``build`` a link to an empty folder, on a
15-core machine, ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
ended with exit 0 after 6,218 s (104 minutes)::

    SIGNOFF PASS esc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    netsim                     PASS     79 s
    flat_timing_all            PASS     75 s
    layout_checks              PASS     15 s
    ir_split                   PASS      8 s
    top_place_check            PASS      4 s
    handoff                    PASS    125 s
    handoff_check              PASS     40 s
    SIGNOFF PASS powassan_esc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record wrote the same 37 figures to ``runs/signoff.csv`` as release
1.0.1, so the file did not change. Setup +102.5 ps (SS) and hold +16.5 ps
(FF) in the engine, setup +31.9 ps (SS) and hold +7.2 ps (FF, shift) at
the top, power 35.2 and 291.6 mW, IR drop 0.33% and 0.71%. The hand-off
check found all 306 top pins at their table positions::

    Pin table pins.csv: 306 of 306 pins at their table position, within 0.001 um

On that build, still at 18e1c2f, ``signoff run --release`` ran every check
of each level under the release bars, with nothing pending, the engine
with ``-j 5`` and the top with ``-j 8`` side by side::

    $ signoff run signoff/esc_engine.toml --release -j 5
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS esc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/powassan_esc.toml --release -j 8
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS powassan_esc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's run took 41 minutes (2,465 s) and the top's 51 (3,065 s). The
record check held every recorded figure of both levels.

Testbench, coverage and mutants
-------------------------------

The sign-off bench, coverage and mutant checks ran on the changed
testbench at 1.0 ns, the period in the locked limits. Their results equal
release 1.0.1's, because the testbench resets, drives and draws at the same
instants at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, all and control
     - Survivors
   * - esc_engine
     - 100% (312 of 312), 100% (130 of 130)
     - 100% (30 of 30, one proved equivalent), 90% (18 of 20)
     - 97 and 100 (control)
   * - powassan_esc
     - 100% (821 of 821), 100% (315 of 315)
     - 93.3% (28 of 30, one proved equivalent), 85% (17 of 20)
     - 9 and 25 (all), 96, 101 and 106 (control)

The survivors are those of release 1.0.1, and the design review (Mutants
that survive) gives the argument for each. The sign-off command runs the
testbench only at the period of the locked limits, so the runs at 0.909
and 1.25 ns were made with ``make bench-verilator BENCH_PERIOD_NS=...``
and on the routed netlists, not by the sign-off command.

CI on a clean clone at 18e1c2f passed its 6 steps in 525 s (8.8 minutes).

What is still open
------------------

The items of release 1.0.1 stay open (README, What is open). The 1.1 GHz
grade and the review findings that it covers (S3, S4, s1 to s4) are the
work of release 1.1.
