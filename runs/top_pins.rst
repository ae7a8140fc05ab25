Top pins from a table (top-r11a, top-r11b, top-r11)
===================================================

Until top-r10 the top's pins were placed by the flow's pin placer inside
two regions, 80 um either side of the spine on the south and north edges.
The placer chose the order within each region from the first global
placement, so another build, or a grade of another clock, could present
another pin order to a chip wired to the released abstract. The 144
``south_data`` and ``south_id`` pins, for one, were interleaved over x =
210.828 to 236.844 um.

The pin table (``flow/powassan_esc/pins.csv``) now fixes every one of the
306 signal pins: name, edge, layer, centre, size and direction. It was
written by ``flow/powassan_esc/pin_table.py`` (``make pin_table``) from the
final DEF of release 1.0.1 (top-r10, commit 8c57749), and ``make
handoff_check`` holds the top's abstract to it pin by pin.

Where the pins are placed
-------------------------

The first global placement of the top runs without pins, and the spine's
two scan chains are stitched in the order of its cell positions. The
order of the later stages follows from that placement, so it decides
whether a rebuilt top repeats top-r10. Three runs were made on engine-r7
with the same RTL and constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins placed
     - First placement (final HPWL)
     - Chain 16 from
     - Global route SS setup
     - ECO SS func setup (``make top_timing``)
   * - top-r10
     - by the pin placer in the pin step
     - 345,553.50 um
     - ``u_south/tail_id[8]``
     - +69.5 ps
     - +46.2 ps (top-r11's database, which is the same)
   * - top-r11a
     - from the table in the floorplan
     - 345,445.53 um
     - ``u_south/tail_data[79]``
     - -13.7 ps
     - -51.5 ps, TNS -2.108 ns
   * - top-r11b
     - from the table in the pin step, no regions
     - 344,846.43 um
     - ``u_south/tail_data[23]``
     - +45.8 ps
     - +14.3 ps
   * - top-r11
     - from the table in the pin step, regions kept for the first placement
     - 345,553.50 um
     - ``u_south/tail_id[8]``
     - +69.5 ps
     - +46.2 ps

With every pin fixed in the floorplan the flow skips its first placement,
so top-r11a ran it in the stitching hook. That placement still saw the
fixed pins and differed from top-r10's. In top-r11a the worst path at the
ECO stage ran from ``north_ready`` to ``u_north/record[16]`` through ten
buffers, most of them hold buffers:

::

   Startpoint: north_ready (input port clocked by clk)
   Endpoint: u_north/record[16]$_SDFFE_PP0P_
   ...
                               -51.5   slack (VIOLATED)

Without regions (top-r11b) the first placement differed again, because it
takes each pin's place from its region while no pin is placed. The
regions were therefore kept for that placement alone, and the pins are
placed from the table in the pin step that follows it, where the pin
placer placed them before. The placer then finds no pin to place:

::

   Pins: 306 placed from pins.csv
   [INFO PPL-0002] Number of I/O             0

Result
------

In top-r11 the floorplan and the first placement databases are
byte-identical to top-r10's, and so is the chain order. The final DEF
differs from top-r10's in 306 lines only, each pin's status (``FIXED``
for ``PLACED``). The final netlist and SPEF are byte-identical, so no
layout figure moved. ``make handoff_check`` found all 306 pins of the
top-r11 abstract at their table positions.

The engine's pins were already placed by its own pin script, which puts
all 482 on M4 of the spine edge in the order of the station's register
banks. Its pin step finds no pin to place (``Number of I/O 0`` in the
engine-r7 log), so the engine needed no change.
