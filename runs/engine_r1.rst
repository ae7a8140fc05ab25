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

Sign-off run
------------

The sign-off command was run on this layout (copied to a folder of its own,
``-D build=build/esc_engine_r1``) with every check except the function
group (lock, design, bench, coverage, mutants, gate simulation), which runs
on the RTL apart from the layout. It took 50 minutes at 4 cores. 16 checks
passed (size, structure, equivalence, RTL match, placement, macros, grid,
routing, power, DRC, LVS, corners, parasitics, electrical, sdc,
constrained); five failed::

    FAIL  crossings  1173 crossings with no [[crossing]] entry: u_ring.acknowledge (clk)
                     to u_ring.u_acknowledge_sync.first (ring_clk), u_ring.g_word[0].stored[27]
                     (ring_clk) to g_node[2].u_sram.u_macro.wd_in[27] (clk), ...
    FAIL  slack      hold/shift/FF: -0.006088 ns, ring_in_data[9] to
                     u_ring.ring_out_data[9]; 25 of 18952 endpoints miss
    FAIL  clocks     slew/func/TT: 111.42 ps (at most 60), g_lane[1].u_lane.leaf[8]/CLK;
                     45 of 6383 pins over
    FAIL  exceptions 1 of 5 exceptions have no reason ...; 4 of 9 match no path
    FAIL  ir         drop/VSS: 0.604 % (at most 0.5), 4.23 mV at g_node[0].u_sram.u_macro
    figures: setup_slack_ns=0.05208 hold_slack_ns=-0.006088 power_mw=34.969
             cell_area_um2=5018 wire_length_um=3.9269e+05

Diagnosis and fixes:

- crossings: the row hand-off had no entry. The request and acknowledge are
  now listed as synchronizers and the held row, address and memory select as
  qualified data.
- slack: the shift mode gave the inputs a least delay of 0, though the same
  station and ring registers drive them as in the functional mode, where the
  least delay is 30 ps. The shift mode now takes 30 ps too.
- exceptions: the constraints file was edited while the run read it, so the
  line numbers in the report no longer matched. The audit of the same run
  matches all four crossing exceptions to paths (1,158 and 1 endpoints). To
  be confirmed by the next run.
- clocks: 45 register clock pins in the lanes see 111 ps of slew at TT
  against 60. Still open; the clock tree's leaf buffering must be tightened.
- ir: the ground of a node SRAM drops 0.604% against the engine's share of
  0.5%, while the supply passes. Still open; the node SRAMs' ground needs
  more M5 straps over them.
