Sign-off of top-r10
===================

``make signoff SIGNOFF_JOBS=6`` with ``--record`` in a clean clone at
a949d91 built both levels to GDS, signed off the engine (``signoff_engine_r7.rst``),
built the top on the engine's views with its two ECO passes, ran the
project's own checks on the final layouts and signed off the top. The whole
target took 99 minutes and ended with exit 0:

::

    netsim                     PASS     81 s
    flat_timing_all            PASS     79 s
    layout_checks              PASS     18 s
    ir_split                   PASS     9 s
    top_place_check            PASS     4 s
    handoff                    PASS     126 s
    handoff_check              PASS     33 s
    7 passed, 0 failed
    ...
    PASS  gatesim      10 of 10 items passed, 946 s
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  rtl          6 of 6 items passed, 1182 s
    SIGNOFF PASS powassan_esc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drc check found no marker beyond the rules that stock blocks break, in
522 of the die's 2,610 windows. On top-r6 it had failed on M4.W.3 (13,497
markers), M6.W.2 (5,290) and V7.M7.EN.1 (913); the pending list that held
those rows is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r6 (347cf2c)
     - top-r10 (a949d91)
   * - Verdict
     - SIGNOFF FAIL, drc
     - SIGNOFF PASS
   * - Setup, SS
     - +43.5 ps
     - +31.9 ps
   * - Hold
     - +10.4 ps (FF, shift)
     - +7.2 ps (FF, shift); +21.0 ps (SS, shift)
   * - Power
     - 291.3 mW
     - 291.6 mW (macros 282.0)
   * - Static IR drop
     - 0.66%
     - 0.71%
   * - Clock slew at registers
     - 26.2 ps
     - 26.6 ps
   * - drc beyond the stock rules
     - 3 rules, 19,700 markers
     - 0
   * - lvs, gatesim
     - 7 of 7, 8 of 8
     - 7 of 7, 10 of 10
   * - Lines, branches, mutants, control mutants
     - 100%, 100%, 93.3%, 80%
     - 100%, 100%, 93.3%, 85%

The mutants that survive in this run are 9 and 25 of the first draw and 96,
100, 101 and 106 of the control draw. The RTL changes after freeze
(station 3's queue, the row write) changed the draw, so these are not the
survivors that the design review argues (0, 26, 95, 97, 102 and 107 of
top-r6's run); the design review lists them as not yet argued. The drc
check samples windows, and the whole GDS was run only under the deck's
rules from V3 up (``pdn_drc.rst``). Every figure that rests on the SRAMs
rests on their typical-only views and is an estimate.
