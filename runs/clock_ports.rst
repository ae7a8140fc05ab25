Clock arrival at the port registers
===================================

``make clock_report`` failed at SS on engine-r4 and top-r6. The engine's
clk port registers lay up to 36.6 ps from their clock's mean arrival and the
top's up to 32.1 ps, where every clk budget of the engine sets aside 30 ps.
The top's ring_clk port registers lay up to 67.6 ps from their mean. The
engine published its latency as the midpoint of the earliest and latest tree
path of its Liberty view, which lay 25.3 ps above the mean of its registers at
SS, and the top balanced its engine taps to that midpoint.

Causes
------

The late engine registers were 60 hand-off and dispatch registers on four
leaves of one branch, clocked 384 to 390 ps at SS against a mean of 353 ps.
That branch was driven by a BUFx4 and a BUFx6f, and its leaf buffer took
78 ps where the other leaves took about 50:

::

    clkbuf_leaf_72_clk(BUFx8_ASAP7_75t_R)@42,30 arr=417.1 fo=14
    clkbuf_6_9__f_clk(BUFx6f_ASAP7_75t_R)@55,24 arr=338.9 fo=7
    clkbuf_5_6_0_clk(BUFx4_ASAP7_75t_R)@52,24 arr=290.0 fo=2

At the top, each group of registers (south band, the four stations, north
band) and each pair of engines hangs on a tap of its own, and the taps were
balanced on estimated wires before routing. Once routed, the groups lay up
to 100 ps apart at SS (station 3 at 755 ps, the south band at 656 ps, run
top-r7), while the registers within a group lay within 2 ps of each other.
The tap delays are chains of BUFx2, whose delay scales between SS and FF
unlike the wires and larger buffers of the rest of the tree, so taps that
met at SS missed at FF.

Fixes
-----

- The engine's tree is built of BUFx8 and larger buffers (engine-r5). Its
  port registers then lay within 11.3 ps of the mean at SS, and setup inside
  the engine stayed positive (flow +75.9 ps at SS).
- The engine's views carry a table of the mean clock arrival at its port
  registers, from the clock pin, at three slews, for each corner
  (``esc_engine_<corner>.latency``). The top's tree, its ECO and the clock
  report read it in place of the Liberty midpoint.
- After routing, the top's ECO measures every clk tap at SS and at FF,
  each corner in a session of its own, and gives each tap the number of
  BUFx2 that brings it nearest, at both corners, to the tap that arrives
  last (top-r7).
- The engines' ring_clk pins get no delay buffers of their own. With them
  the engines' ring registers lay up to 150.3 ps after the top's mean at SS
  and without them up to 150.9 ps (top-r7 and top-r8): the ring tree
  reaches the engines later along the ring either way. The ring allowance
  was derived again from that spread, as 200 ps, and the engine's ring
  budgets were recomputed with it to 600 ps in and 550 ps out of the 5 ns
  period. The clk budgets and their 30 ps are unchanged.
- The report judges each port register's distance from its clock's mean,
  which is what the budgets count from, in place of the spread between the
  earliest and latest, and holds the engines' port registers at the top to
  the top's mean.

Results
-------

``make clock_report``, ps from the clock's mean arrival at the level's own
registers, at most. Before: engine-r4 and top-r6, with the engines' port
registers taken at the Liberty midpoint. After: engine-r7 and top-r10.

.. list-table::
   :header-rows: 1

   * - Port registers
     - Allowance
     - Before, SS
     - After, SS
     - After, TT
     - After, FF
   * - Engine, clk
     - 30
     - 36.6 (FAIL)
     - 10.1
     - 5.2
     - 4.7
   * - Engine, ring_clk
     - 200 (30 before)
     - 10.4
     - 4.9
     - 6.2
     - 6.8
   * - Top, clk
     - 30
     - 32.1 (FAIL)
     - 23.2
     - 8.3
     - 21.3
   * - Top, ring_clk
     - 200 (not judged before)
     - 67.6
     - 53.2
     - 47.3
     - 43.8
   * - Engines at the top, clk
     - 30 (not judged before)
     - +19.5 to +24.6
     - 7.4
     - 7.5
     - 12.2
   * - Engines at the top, ring_clk
     - 200 (not judged before)
     - +11 to +135
     - 129.5
     - 109.8
     - 98.1

Flat timing across both levels (``make flat_timing_all`` on engine-r7 and
top-r10) has no negative slack: setup +20.8 ps at SS, hold +14.7 ps at SS
and +8.9 ps at FF, in both modes.

Weaknesses
----------

- The tap trims are whole BUFx2 stages, about 12 ps at FF and 24 ps at SS,
  so a tap can be left up to half a stage from its aim, and the two corners
  cannot both be met exactly. The top's clk port registers keep 23.2 ps at SS
  and 21.3 ps at FF of the 30 ps.
- The ring allowance of 200 ps follows from the ring tree that the builder
  gives, which differed by up to 115 ps between runs (36 ps in top-r9,
  151 ps in top-r8). The ring budgets still leave 3.85 ns of the 5 ns
  period unused.
- The engine's published table is measured without a driving cell on the
  clock pin; with the report's BUFx4 driver the port registers lay 3.9 ps
  (SS) and 2.0 ps (FF) later than the table on engine-r5.
