Sign-off of engine-r7
=====================

``make signoff`` in a clean clone at a949d91 built the engine to GDS
(engine-r7) and ran its whole sign-off with ``SIGNOFF_JOBS=6`` and
``--record``, in 30 minutes. Every check passed:

::

    PASS  lvs          7 of 7 items passed, 151 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  clocks       16 of 16 items passed, 1201 s
    PASS  gatesim      8 of 8 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  ir           2 of 2 items passed, 1805 s
    SIGNOFF PASS esc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-r4 (05dbebf)
     - engine-r7 (a949d91)
   * - Setup, SS
     - +114.2 ps
     - +102.5 ps
   * - Hold, FF
     - +15.4 ps
     - +16.5 ps
   * - Power
     - 35.2 mW (macros 31.0)
     - 35.2 mW (macros 31.0)
   * - Static IR drop
     - 0.30%
     - 0.33%
   * - Clock slew, port skew
     - 30.2 ps, 36 ps
     - 33.2 ps, 19.6 ps
   * - Mutants, control mutants
     - 96.7%, 85%
     - 100%, 90%
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - drc beyond the stock rules
     - 0 in the windows drawn
     - 0 in 55 of the die's 273 windows
   * - Router violations
     - 0 (seed 1)
     - 0 (default seed)

The drc check ran the flow's deck on a sample of windows. The three grid
rules that it had missed on engine-r4 were checked on the whole GDS with the
same deck's upper-layer rules (``pdn_drc.rst``). The control mutants that
survive (97 and 100) are argued in the design review, Mutants that survive.
Every figure that rests on the SRAMs rests on their typical-only views and is
an estimate.
