Engine grid and clock fixes (engine-r3, engine-r4)
==================================================

The sign-off run of engine-r1 left two misses in the engine's own layout:
0.604% of static drop on VSS at a node SRAM against the engine's share of
0.5%, and 111 ps of clock slew at TT on 45 register clock pins against
60 ps.

The node SRAMs' M4 supply pins run 14.4 um across the macro, and with M5
straps every 5.4 um per net the far end of a ground pin lay 3.6 um past its
last strap. The straps now repeat every 2.7 um per net at 0.216 um, which
takes 16% of M5 against 12%, and the longest end beyond a strap is 1.5 um.
The closer straps add M2 to M5 via stacks, and global routing then had
1,123 gcell edges over the derated capacity against 66, all with free
tracks; detailed routing still ended with no violations.

The clock tree now aims for a sink slew under 90 ps at SS. That alone gave
engine-r3 a worse leaf: two SRAM clock pins, hung on a leaf of the register
tree after the tree was built, took it to 108 ps at TT. In engine-r4 each
SRAM clock pin gets its own copy of the nearest leaf buffer, driven from
that leaf's input net.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, routed)
     - engine-r2
     - engine-r3
     - engine-r4
   * - Setup at SS
     - +93.6 ps
     - +59.4 ps
     - +102.9 ps
   * - Hold at SS and FF
     - +28.2, +11.6 ps
     - not run
     - +31.1, +16.4 ps
   * - Largest register clock slew at TT
     - 61.0 ps
     - 108.1 ps
     - 26.8 ps
   * - Clock latency (tree builder)
     - about 404 ps
     - 361 to 371 ps
     - 361 to 371 ps
   * - Router violations
     - 0
     - 0
     - 0

Scripts at 5c6306c. The routed netlist of engine-r4 is equal to the RTL
(equivalence exit 0), and it places at 46.1% utilization. When the scan
scripts of both levels were merged into one (eade8d7), the stage stamps ran
the engine again from its floorplan; its routed DEF came out byte-identical,
and its GDS differed only in the dates of its records. The top's sign-off
takes the engine's GDS of that second run, which is the one merged into the
top's GDS. The engine's whole
sign-off run of engine-r4 is recorded in ``signoff_engine_r4.rst``.
