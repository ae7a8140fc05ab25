Ring clock tree and tap trims
=============================

Release 1.1 left ring_clk to the tree builder. On the same floorplan the
engines' ring registers came out 49.1 ps from the top's ring mean at SS on
the 1.0 GHz top and 191.1 ps on the 1.1 GHz top, and on the parasitics of
the shared extraction (``extraction.rst``) the 1.1 GHz figure is 211.8 ps at
the engines' port registers, over the budgets' 200 ps allowance.

Ring tree
---------

``flow/powassan_esc/cts.tcl`` now builds ring_clk as it builds clk. A trunk of
five BUFx12f runs up the spine 4 um west of its middle, a BUFx12f tap hangs
at the middle of each band's ring registers (76 pins in the south band, 40
in the north band), and a BUFx4 tap at each pair drives its two engines'
``ring_clk`` pins. The tree builder grows a tree only under the band taps.
After the tree, each tap is delayed until its registers meet the latest
tap, where an engine's registers lie its published ring latency behind its
pin (top-r21: the south band's tap took 21 BUFx2, the north band's 12, pair
0's 6). The ECO measures the taps again on the routed wires and trims them.

The clock report (``make clock_report``) now judges the ring targets apart
from the 200 ps allowance: every ring register of the top, and each
engine's ring registers (its pin's arrival plus the earliest and latest
ring register that the engine's latency table publishes), within 50 ps of
the top's ring mean, and each ring node (south band, P0W, P0E to P3E, north
band) within 50 ps of the next. ``make bad_ring`` publishes the engines'
ring registers 60 ps late and fails with ``FAIL engine ring registers:
55.5 ps``.

Before: release 1.1's layouts on the shared extraction. After: top-r23 and
top-f14 (da87574). Figures in ps, the largest distance at each corner.

.. list-table::
   :header-rows: 1

   * - Top, corner
     - Top ring registers from the mean
     - Engine ring registers from the mean
     - Adjacent ring nodes
     - clk port registers from the mean
   * - 1.0 GHz SS
     - 12.1, now 16.2
     - 48.0, now 27.2
     - 38.7, now 17.4
     - 6.5, now 18.2
   * - 1.0 GHz TT
     - 7.9, now 6.0
     - 27.4, now 11.8
     - 26.7, now 2.8
     - 20.3, now 13.5
   * - 1.0 GHz FF
     - 6.1, now 17.1
     - 22.1, now 29.5
     - 21.4, now 14.8
     - 29.7, now 27.3
   * - 1.1 GHz SS
     - 130.9, now 9.7
     - 214.2, now 19.8
     - 127.5, now 10.0
     - 17.9, now 19.4
   * - 1.1 GHz TT
     - 98.4, now 8.0
     - 176.3, now 18.3
     - 100.2, now 6.6
     - 8.2, now 11.0
   * - 1.1 GHz FF
     - 79.4, now 16.9
     - 152.6, now 33.7
     - 83.4, now 15.9
     - 21.7, now 25.8

Both tops now meet the ring targets at every corner. The ring's latency
grew (the top's ring mean at SS went from 520.7 ps to 640.6 ps at 1.1 GHz),
which moves only the ring ports' budgets' reference.

Buffers on the ring hops (``make ring_hops``), sorted by the repair that
named them:

.. list-table::
   :header-rows: 1

   * - Top
     - All buffers on the 9 hops
     - From hold repair
     - Where
   * - 1.0 GHz, release 1.1
     - 538
     - 2
     - south band to P0W
   * - 1.0 GHz, top-r23
     - 525
     - 0
     -
   * - 1.1 GHz, release 1.1
     - 549
     - 32
     - P1E to P2W, where the nodes lay 127.5 ps apart
   * - 1.1 GHz, top-f14
     - 594
     - 1
     - P3E to the north band

The rest are slew repairs (72 to 113 a hop between pairs), timing repairs
(34 a hop, one a pin) and the south band's own output logic, which the
tree does not change.

Tap trims
---------

The ECO trims each tap with BUFx2 stages (11 to 12 ps at FF, 22 to 25 ps at
SS) and, as the finer step, the tap buffer's size: from half its drive to a
third more, which moves a tap by 1 to 18 ps. It measures both at SS and FF
and picks, for each tap, the count and size that bring it nearest at both
corners to the tap that arrives last. On top-r23 that picked other sizes
for 9 of the 14 taps that it trims, and the clk taps ended at most 30.5 ps from the
latest tap at either corner (clk_tap_south).

The binding corner is FF: the top's clk port registers lie 27.3 ps (1.0 GHz)
and 25.8 ps (1.1 GHz) from the mean there, against 18.2 and 19.4 ps at SS.
The south band's tap lies near the clock pin and the north band's 550 um up
the trunk, whose wire delay does not shrink at FF as the cells' does, so
the north band leads the mean at FF by more than at SS (58 ps against 33 ps
on top-r23 before the trim). A delay cell adds about twice as much at SS as
at FF, so no count or size holds both corners. A trim aimed at the mean of
the top's registers instead of the latest tap (top-r22 and top-f13) foretold
41.2 ps and 61.1 ps from the mean at worst and was stopped. The 30 ps
allowance is met at every corner in both grades, with 2.7 ps to spare at
1.0 GHz.

Timer settings
--------------

On top-f14 the sign-off read +1.1 ps of hold at SS in scan shift, on
``south_valid`` into ``u_south/ready_take``, where the ECO read -3.4 ps
and had kept the path's setup. On the same parasitics the router's timer
read endpoints up to 30 ps worse than the sign-off's, because it times the
inputs of a gate that carry one signal as switching together; timed one by
one, as the sign-off does, the two agree within 1 ps at every register
endpoint. Every session that times a routed layout now does so
(``TIMER_SETTINGS`` in ``tools/``). The ECO run again on the same routed
tops (top-r24, top-f15) changed 606 and 923 cells in its first hold pass,
where it had changed 673 and 1,143 (top-r23, top-f14), and the sign-off
reads:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup (SS)
     - Hold
     - Release 1.1
   * - 1.0 GHz, top-r24
     - +47.6 ps
     - +6.3 ps (SS, shift)
     - +15.7 ps, +1.1 ps
   * - 1.1 GHz, top-f15
     - +11.3 ps
     - +6.9 ps (FF, shift)
     - +3.2 ps, +9.3 ps

Both now read at least the ECO's 5 ps of hold. The clock report and the
ring hops of top-r24 and top-f15 are within 0.4 ps of top-r23's and
top-f14's figures above (clk port registers 27.4 and 25.7 ps at FF).
