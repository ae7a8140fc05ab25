First synthesis: lane count
===========================

The lane count is chosen from the engine's first synthesis, as the nearer of
four and five lanes to the plan's 27,000 cells an engine. Both counts were
made with the project's synthesis script at the SS corner with LVT, RVT and
SLVT cells, registers kept under their own names, and the seven SRAMs
counted as cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - SLVT share
   * - 4
     - 19,323
     - 5,686
     - 0.95%
   * - 5
     - 22,469
     - 6,383
     - 1.20%

Five lanes is nearer 27,000, so ``LANES`` is 5. A pair then takes one
document every 67 / 10 = 6.7 cycles instead of 8.375. The same four-lane
netlist was placed at 195.3 x 116.6 um and read 46.1% utilization with
+44.5 ps of setup slack at SS, the worst path running from a lane's node row
register through the feature select and compare into its leaf index. The
engine was then synthesized and placed again at five lanes (see the run
table).

Not run on the four-lane netlist: the clock tree, routing and sign-off.
