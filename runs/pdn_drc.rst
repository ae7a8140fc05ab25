Power-grid drc faults
=====================

The whole sign-off run of top-r6 failed drc on three rules of the flow's
KLayout deck, all of them drawn by the power grids of the two levels
(``signoff_top_r6.rst``). This record covers the fix in both grids, the
engine's return to the router's default seed, and the whole-GDS deck runs
that compare the layouts before and after.

Causes and fixes
----------------

The engine's macro grid joins the SRAMs' M4 supply pins, 96 nm tall, to
the M5 straps. pdngen fills the whole crossing with M4, so each via drew
M4 96 nm tall, four times the 24 nm minimum width, which M4.W.3 forbids.
The SRAMs' LEF gives each supply pin as one M4 rectangle from 0.096 um to
the far edge, and an M4 obstruction over the whole macro. The SRAMs' GDS
is empty. A step after the grid (``flow/esc_engine/sram_vias.tcl``, run as
POST_PDN_TCL) swaps the 6,242 two-cut vias for one cut in 216 x 72 nm of
M4, with 24 nm of M4 above and below the cut. It also cuts to 72 nm the
M4 of the 122 three-cut VIA45 arrays that pdngen uses where a strap
reaches past a pin's end. All the new M4 lies inside the pins. pdngen has
no option for a smaller enclosure, and a second pdngen call from the grid
script was killed (exit 137), hence the separate step.

At the top, each crossing of an M5 strap with a 2.0 um M8 strap held one
via stack across the whole height of the M8 strap. Its M6 was 1.93 um
tall against the 0.64 um that M6.W.2 allows, and its V7 array took one
row more than the V6 array below, so the end cuts had no M7 beyond them
(V7.M7.EN.1). Both grids now hold the stacks to six rows (M6 0.444 um
tall). With six rows, V6 and V7 have the same rows at every crossing. At
seven or more, the crossings 0.511 um tall fit one more row of V7 than of
V6. Six rows in one column under the 0.12 um straps raised the spine's
VSS drop over its limit, so the top's M5 straps are widened to 0.216 um,
the next width of the layer's table, which holds three columns of cuts.
Every crossing keeps its stack (19,629 before and after).

The engine's LEF abstract came out byte for byte the same as before in
every engine build of this work, so its M5 supply straps and signal pins
are where the top expects them.

Drop at each variant
--------------------

Each row of this table solves the same routed top (same placement and
engine views) with its grid built again by one variant of the top's grid
script, except the last, which is the flow's own run of the committed
script (``make ir_split``, SS, 0.63 V).

.. list-table::
   :header-rows: 1

   * - Top grid
     - Spine VDD
     - Spine VSS
     - Router
   * - Before: 0.12 um straps, full-height arrays
     - 1.594%
     - 2.312%
     - 0 (top-r6)
   * - 0.12 um straps, six rows
     - 1.778%
     - 2.535%
     - 0
   * - 0.12 um straps, single cuts every 0.096 um (-split_cuts)
     - 1.598%
     - 2.319%
     - 239,940
   * - 0.216 um straps, six rows by three columns
     - 1.445%
     - 1.990%
     - not routed
   * - Committed, flow run
     - 1.489%
     - 2.072%
     - 0

The split cuts broke the router's M6 minimum area, M7 end-of-line keep-out
and M8 minimum-cut rules, which the KLayout deck does not hold. The full
table of the committed layout against the one before::

    before: VDD spine 10.12 mV (1.607%)  VSS spine 14.15 mV (2.246%)
            engine VDD 1.04 mV (0.166%)  engine VSS 0.98 mV (0.156%)
    after:  VDD spine  9.38 mV (1.489%)  VSS spine 13.05 mV (2.072%)
            engine VDD 1.06 mV (0.169%)  engine VSS 1.01 mV (0.160%)
    PASS ir_split: every share within its limit

The highest share at an engine's place in the top rose from 1.059% to
1.093% on VDD (u_p2e both times) and from 1.016% (u_p0w) to 1.068% (u_p3e)
on VSS.

Routing seed
------------

The engine was routed with seed 1 because the default seed had once left
one M4 end-of-line violation beside two leaf SRAM pins. That violation was
not seen again on the current outline. Routed from the same global route
with the default seed, the layout before this fix (old grid) kept two
violations through iterations 1 to 7 and ended clean. They sat just outside
the pin edges of two leaf SRAMs, between the M4 stubs of read-data pins and
a shared write-data net running down the edge::

    violation type: Lef58EolKeepOut
        srcs: net:_07241_ net:net2677
        bbox = (166.5950, 77.7600) - (166.6330, 77.7600) on Layer M4
    violation type: Same Net
        srcs: net:_06403_ net:_07571_
        bbox = (130.1650, 45.8400) - (130.3070, 45.8640) on Layer M4

Here ``_07241_`` is ``rd_out[89]`` of ``g_leaf[3]`` and ``net2677`` is
``wd_in[21]`` of three leaf SRAMs. With the new grid the default seed ends
with 0 violations at 4 threads and at 2 threads, in the same sequence
(9,862 after the first pass, one through the next eight, none from the
ninth on), and seeds 2 to 5 end clean too at 2 threads. The one that
lasts is a wire on M2 across the obstruction of ``g_leaf[1]``, not at a pin
edge. The SRAM vias lie inside the macros, under the SRAMs' own M4
obstruction where the router does not go, so they were not the cause of
the pin-edge violations. No blockage
was added, since no seed or thread count reproduced a stuck violation to
test one against. OR_SEED is removed, and the engine was routed with the
default seed. Its final report reads +92.6 ps of setup slack at SS (was
+102.9 ps), and the top's ECO ends at +14.4 ps of hold at FF in shift mode.

Deck runs
---------

The deck is the flow's own, the one that sign-off runs on its windows
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``). Each run read the whole
GDS of its level, in a copy of the deck with ``threads(4)`` for
``threads(8)``::

    klayout -b -r asap7_upper.lydrc -rd in_gds=LEVEL.gds -rd report_file=LEVEL_upper.lyrdb

The whole deck did not finish. In its own deep mode, rule ACTIVE.W.2 ran
for over 30 minutes at 13 GB on the engine, and the runs were stopped.
The runs below keep the deck's header, layers and set-up and every rule
from V3 to V9 with the off-grid section (116 of its 272 rule outputs,
every metal and via rule of M4 and above, where both grids draw). The
rules of the device layers and of M1 to V2 were not run on the whole GDS,
and sign-off's windows stay the only check of those. The report counts a
marker once for each cell it arises in, so a fault inside a via cell counts
once however often the via is placed. The engine took 4 minutes, the top
20 to 23 minutes, at a peak of 1.4 and 2.8 GB.

.. list-table::
   :header-rows: 1

   * - Rule
     - Engine before
     - Engine after
     - Top before
     - Top after
   * - M4.W.3
     - 4
     - 0
     - 8
     - 0
   * - M6.W.2
     - 0
     - 0
     - 19,295
     - 0
   * - V7.M7.EN.1
     - 0
     - 0
     - 0
     - 0
   * - M4.S.3
     - 80
     - 84
     - 316
     - 322
   * - M4.S.4
     - 76
     - 70
     - 688
     - 628
   * - M4.S.5
     - 6,242
     - 6,458
     - 15,356
     - 15,796
   * - M5.S.5
     - 0
     - 2
     - 692
     - 706
   * - V4.M5.AUX.2
     - 5
     - 5
     - 12
     - 10
   * - V5.M6.AUX.2
     - 0
     - 0
     - 233
     - 35
   * - V6.M7.AUX.2
     - 0
     - 0
     - 40
     - 88
   * - V7.M8.AUX.2
     - 0
     - 0
     - 269
     - 264

No other class of the 109 in the report drew a marker. The before layouts
are those of engine-r4 and top-r6, the after layouts those of this work's
last builds (``make engine_views``, then ``make top_eco``, both at
FLOW_THREADS=4, on the top's netlist of top-r6). M6.W.2 before is exactly
the number of stacks of more than eight rows. V7.M7.EN.1 drew no marker on
the whole GDS before the fix, though sign-off's windows drew 913, so this
run does not show that fix. The new arrays leave 11 nm of M7 beyond every
end cut. The classes other than the three were all drawn on the whole GDS
before the fix, when sign-off failed on the three alone, and their counts
follow the new routing. Which of them sign-off leaves unjudged was not
read. M5.S.5 and the AUX.2 classes were not among those that its engine
windows drew. The two
M5.S.5 markers in the engine are one pair of signal wires 24 nm apart with
1 nm of parallel run at (65.21, 41.64), from the default seed's routing.
The V6.M7.AUX.2 rise comes from the three-column arrays now at the spine's
crossings too, as at the engines' crossings before.

Sign-off stays the verdict. The engine's run on the new layout::

    signoff run signoff/esc_engine.toml --only drc,lvs,grid,ir -j 4 --out build/so_engine_decks

In 23 minutes::

    PASS  grid         7 of 7 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  drc          3 of 3 items passed, 662 s
          note: the deck ran on 55 of the die's 273 windows; --seed draws others
          note: 33478 markers lie in 7 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1358 s
    SIGNOFF PARTIAL esc_engine (not signed off): 4 passed; not run: ...

The unjudged markers in those windows are of LIG.S.4-5, M1.S.2, M4.S.3,
M4.S.4, M4.S.5, V0.S.1 and V2.M3.AUX.2. The engine's own drop in sign-off
rose from 0.155% to 0.194% on VDD and from 0.299% to 0.327% on VSS, both at
the node SRAM ``g_node[0]``, with one cut in place of two on each SRAM
supply via (limit 0.5%).

What was not checked
--------------------

The whole deck (device layers and M1 to V2) on either level, a sign-off
run of the top on the new layout, the router at 8 threads, and a blockage
at the SRAM pin edges. The grid step's new script is not among the files
whose change drops the engine's stages in the build rules, so after an edit
of it the engine must be dropped by hand (make engine_drop FROM=floorplan).
The top kept the netlist of top-r6 rather than one synthesized again on the
new engine views, so that only the grids and the engine's routing changed
between the runs.
