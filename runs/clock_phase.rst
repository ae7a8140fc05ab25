Clock phase sweep
=================

The locked testbench reaches one or two phases between ``clk`` and
``ring_clk`` at each ratio, and at 3.0 a BOUND hand-off took 4.68 ns of the
5.0 ns ring cycle at the one phase that it reaches. The clock phase test
(``tb/directed/esc_phase_tb.sv``, ``make bench-phase``) runs the RTL top with
``ring_clk`` at 5.0 ns, ``clk`` at 5.0 ns divided by the ratio, and the
first ring edge at each of 8 phases of a ``clk`` cycle. It loads the whole
model (3,656 row hand-offs), sends 40 BOUND frames at the minimum spacing of
6 ring cycles and at 7, and times each hand-off's core part against the
ring cycle. The margin below is the ring cycle less the longest core part,
from the request edge to the acknowledge edge.

Worst margin (ns) by ratio and phase, in eighths of a ``clk`` cycle (runs
of 2026-12-24 on the RTL of this commit):

.. list-table::
   :header-rows: 1

   * - Ratio
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Result
   * - 2.9
     - -0.172
     - -0.129
     - -0.086
     - -0.043
     - -0.173
     - -0.129
     - -0.086
     - -0.043
     - all 8 fail
   * - 3.0
     - 0.000
     - 0.209
     - 0.417
     - 0.625
     - 0.834
     - 1.042
     - 1.250
     - 1.459
     - phase 0 fails
   * - 3.1
     - 0.161
     - 0.202
     - 0.242
     - 0.282
     - 0.161
     - 0.202
     - 0.242
     - 0.283
     - pass
   * - 5
     - 2.000
     - 2.125
     - 2.250
     - 2.375
     - 2.500
     - 2.625
     - 2.750
     - 2.875
     - pass
   * - 5.5
     - 2.273
     - 2.386
     - 2.500
     - 2.613
     - 2.273
     - 2.387
     - 2.500
     - 2.614
     - pass
   * - 7.5
     - 3.000
     - 3.084
     - 3.167
     - 3.250
     - 3.000
     - 3.083
     - 3.166
     - 3.250
     - pass

At 3.0, phase 0 puts a ring edge and a ``clk`` edge in the same time step.
The core's acknowledge then comes exactly one ring cycle after the request,
and the south node drops BOUND frames sent at the minimum spacing: 24 of 40
reached the core, the STATUS word's south error bit was set, and the
hand-offs took 7 ring cycles to settle instead of 5. The RTL is unchanged,
so the specification now states 3.1 to 7.5, with 0.161 ns of margin at
3.1. The margin follows 5 - 15/ratio ns at the worst phase, and the
simulation models no flip-flop delay or setup time, so that margin is all
that is left for them. ``make bench-phase`` runs 3.1, 5, 5.5 and 7.5 (32
runs, 44 s on 4 threads) and passes; with ``PHASE_RATIOS="2.9 3.0"`` it
fails at the 9 runs above.

Not covered: resets during a hand-off (the locked testbench's reset runs
cover them), phases finer than an eighth of a ``clk`` cycle, and any margin
for the load enable and drained synchronizers beyond their latency of at
most two cycles.
