Engine at five lanes to GDS (engine-r1)
=======================================

The five-lane engine (22,469 cells synthesized) was placed in an outline
widened from 195.264 to 207.360 um at the same height of 116.64 um, for 46.1%
after placement, and taken through the clock tree, routing and GDS.

The first global route failed with no access point on any of the 1,237 SRAM
pins, because the macros sat off the M4 track grid. They were snapped to a
0.432 x 2.16 um grid. The next global route had 1,756 edges over the derated
capacity, almost all in the leaf channel, where the south leaf SRAMs' read
data and the 256-bit write bus run side by side. A density cap on the
channel made it worse (3,999) and was dropped. Flipping the south leaf SRAMs
(R180 and MX) brought it to 291, a placement density of 0.55 raised routed
slack from +18.6 to +43.5 ps, and widening the channel from 30.24 to 36.72 um
left 127 edges over the derated capacity and none over real tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - Placed, ideal clocks
     - +32.5
     - +19.0
     - +360.8
     - +7.3
   * - After the clock tree
     - +17.0
     - +27.4
     - +379.9
     - +17.9
   * - Routed, extracted
     - +43.7
     - +36.6
     - +400.0
     - +13.2

The worst routed setup path is a lane's 24-bit accumulate (about 31 cells).
The detailed router ended with 0 violations after 8 iterations and 0 antenna
violations. 3,527 hold buffers were added, about 2,140 on scan links. Clock
latency is 388 to 398 ps on ``clk`` and 327 to 332 ps on ``ring_clk``. The
placed and the routed netlists were each proved equal to the RTL by the
equivalence checker in about 20 s, and a netlist with one gate changed was
seen to fail.

Open: the FF hold margin of 13.2 ps is below the flow's 20 ps target, since
no hold repair runs after routing, and 127 edges stay over the derated
capacity. The engine's whole sign-off run follows in the run table.
