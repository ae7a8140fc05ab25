Powassan-ESC integration notes
==============================

Powassan-ESC (level ``powassan_esc``) is a hard block of 440.208 x 578.880 um
in ASAP7 that scores search documents against a tree ensemble. You place
twelve of them on the chip. Each one holds eight copies of the hardened
engine (level ``esc_engine``) in four mirrored pairs around a spine, and 56
SRAMs. This page gives what you need to place, power, clock, reset, load
and test the block.

The block comes in two speed grades, built from the same RTL, constraints
and layout scripts. The 1.0 GHz grade (levels ``esc_engine`` and
``powassan_esc``) runs ``clk`` at 1.0 ns, and the 1.1 GHz grade (levels
``esc_engine_1100`` and ``powassan_esc_1100``) at 0.909 ns, both at SS
(0.63 V, 100 C). The grades share the outline, the pins, the layers, the
supply pins, the port budgets and the scan chains, so your chip takes
either one without a floorplan change. They differ in the clock arrivals
inside the block and in their timing figures, and your clock tree must be
balanced to the grade that you take. The figures on this page come from
the final layouts of each grade, engine-r7 and top-r20 for the 1.0 GHz
grade and engine-f1 and top-f11 for the 1.1 GHz grade, all built from the
scripts of commit 3f38851 (``make engine_views`` and ``make top_eco``, the
top after its clock tap trim and hold ECO, with ``GRADE=1100`` for the
1.1 GHz grade). Each figure names the make rule that measured it. This
page quotes no sign-off run of these layouts. The README's Sign-off
section gives the last recorded one.

The current build differs in the engines' ring ports. ``make signoff`` at
f8d2484 built engine-r8 and top-r25 (1.0 GHz) and engine-f2 and top-f16
(1.1 GHz), whose engines meet the ring ports' least delays derived under
Engine budgets, and signed off all four levels. The sections Clocks and
Engine budgets give the figures of these layouts; the other sections keep
those of release 1.1 unless they name another layout.

The engine of the 1.0 GHz grade is unchanged since release 1.0.1
(engine-r7). Its top has changed since release 1.0.2, which shipped
top-r11, a top whose netlist and parasitics equal those of top-r10. In
top-r20 the south band registers ``south_ready`` twice. The port register
``u_south/south_ready`` drives only the pin, and its copy ``ready_take``
counts the beats. Each port's buffer is also placed at its pin, and the
top's hold ECO was restructured. Where a figure of top-r20 moved from that
of top-r11, this page gives release 1.0.2's figure beside it.

Hand-off views
--------------

``make handoff`` writes one set of folders a grade from the final layout
databases, ``build/handoff/`` for the 1.0 GHz grade and
``build/handoff_1100/`` for the 1.1 GHz grade (``make handoff
GRADE=1100``). Each set holds one folder a level. The folders, the files
and the cells in them keep the names ``esc_engine`` and ``powassan_esc``
in both grades, so a chip takes the views of one grade only. The rule runs
one timing session a corner, because with several corners loaded the fast
views would get the slow clock to output.

Every SPEF and every timing view comes from the project's one extraction
(``flow/extraction/extract.tcl``), which extracts as the sign-off does, with
the platform's one set of rules for every corner and the kit's via
resistances. On the layouts of release 1.1 it equals the sign-off's SPEF
net for net; the views of release 1.1 came from the router's own
extraction, which gave about 8% more capacitance (``runs/extraction.rst``).
``make handoff_check`` times each level again from its final netlist and
SPEF, one session a mode and corner as the sign-off does, and fails if a
worst setup or hold slack, a mean clock arrival or an engine's clock pin
arrival differs from the level's sign-off run by more than 5 ps.

.. list-table::
   :header-rows: 1

   * - View
     - ``esc_engine/``
     - ``powassan_esc/``
   * - Abstract
     - ``esc_engine.lef``
     - ``powassan_esc.lef``
   * - Layout
     - ``esc_engine.gds``
     - ``powassan_esc.gds``, the engine's GDS merged in by the project's
       merge, which draws each cell once
   * - Timing views
     - ``esc_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``powassan_esc_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Clock latency
     - ``esc_engine_CORNER.latency``
     - none (see Clocks)
   * - Netlist
     - ``esc_engine.v``
     - ``powassan_esc.v``
   * - Parasitics
     - ``esc_engine_CORNER.spef``
     - ``powassan_esc_CORNER.spef``
   * - Constraints
     - ``esc_engine_MODE_CORNER.sdc``
     - ``powassan_esc_MODE_CORNER.sdc``
   * - Notes
     - ``notes.rst``
     - ``notes.rst``

Each SDC is written by ``write_sdc`` after the flow's own constraints
have been read on the final layout, with the grade's ``clk`` period, and
needs no script of the flow or of the sign-off installation. It holds the
clocks, their uncertainty, the derates, the drivers and loads, the case
analysis, the exceptions and the bounds between the two clocks as the flow
sets them. There is one SDC for each mode (``func``, ``shift``) and corner.

Every port budget counts from the clock pin of one register inside the
block, the register whose clock arrival lies nearest the mean arrival of
its clock at the block's own registers in that corner. The SDC names that
pin with ``-reference_pin`` on each ``set_input_delay`` and
``set_output_delay``, exactly as the flow's constraints resolve it, so the
timer credits the clock path that the reference register shares with the
register at the other end of the path. Because the reference is an
instance pin inside the block, you must read the SDC with the block's
netlist linked, for example:

.. code-block:: tcl

   read_verilog powassan_esc.v
   link_design powassan_esc
   read_spef powassan_esc_fast.spef
   read_sdc powassan_esc_func_fast.sdc

The header of each SDC and the folder's notes name the reference pin of
each clock with its early and late arrival in that corner. On top-f11 at
FF, for example, ``clk`` counts from
``u_topk/list_score[0][23][5]$_DFFE_PP_/CLK`` (381.8 to 439.2 ps after the
edge at the clock pin) and ``ring_clk`` from
``u_south/bound_value_ring[23]$_DFFE_PP_/CLK``. The reference can differ
between corners, so take the SDC of the corner that you time. With the
block's Liberty view in place of its netlist the reference pins do not
exist, and the Liberty view carries the arrivals itself (Clocks). Reading
an SDC under the block's instance in a chip netlist has not been tried.

Timed alone with its own SDCs, each level gives the same worst slacks as
the flow's constraints on the same layout, in every mode and corner, to
0.01 ps, for the paths from the inputs, to the outputs and for all paths.
No slack is negative (``make handoff`` and ``make handoff GRADE=1100``).

.. list-table:: Worst port slack under the hand-off SDCs, equal to the flow's (ps)
   :header-rows: 1

   * - Level and case
     - 1.0 GHz (engine-r7, top-r20)
     - 1.1 GHz (engine-f1, top-f11)
   * - Engine, functional, SS setup / hold
     - +257.23 / +32.88
     - +190.24 / +45.35
   * - Engine, functional, FF setup / hold
     - +501.32 / +19.30
     - +421.57 / +22.53
   * - Engine, scan shift, SS / FF hold
     - +32.88 / +19.30
     - +45.35 / +22.53
   * - Top, functional, SS setup / hold
     - +22.99 / +81.49
     - +6.99 / +50.88
   * - Top, functional, FF setup / hold
     - +216.75 / +33.27
     - +161.67 / +13.59
   * - Top, scan shift, SS / FF hold
     - +31.49 / +8.62
     - +0.88 / +9.22

The SDCs of release 1.1 and earlier gave each port delay from the clock
edge at the clock port, as the budget plus or less the reference
register's measured arrival. They lost the shared clock path's credit and
read output slacks up to 62.8 ps below the flow's, down to -1.50 ps of
output hold on ``south_ready`` of the 1.1 GHz top at FF, where the flow
reads +13.59 ps. They also repeated the bounds between the clocks at the
outputs less that arrival, which the port delays no longer hold, so the
bounds are now the flow's as they stand. At SS in the functional mode no
path between the clocks ends at an output in either level.

Note that timers differ in which arrival of the reference they take. The
figures above come from the timer of the project's layout flow, which
takes the reference's early arrival for setup and its late one for hold.
OpenSTA 3.1.0 (``sta``) takes the late arrival for setup and the early one
for hold. On the same netlist and SPEF it read the hand-off SDCs and the
flow's resolved constraints alike, with output slacks of +300.02 ps
(setup) and +55.86 ps (hold) on the 1.1 GHz top at FF, against +261.40 ps
and +13.59 ps above, and +291.98 ps and +136.35 ps on the 1.0 GHz engine
at SS, against +257.23 ps and +96.02 ps. Sign off the block's outputs with
a timer that takes the pessimistic arrivals.

The engine's timing views hold the functional and the scan arcs. The top's
are timed in scan shift, which leaves every port timed, so they also hold
the scan arcs. A model of top-r6 written at SS under the functional
constraints, compared once by hand, had the same functional arcs. That
comparison was not repeated on any later build.

``make handoff_check`` reads every view back and fails on a mismatch:

- each abstract's pins against the GDS pin shapes (names, layers and boxes
  within 0.001 um), against the Liberty views and the netlist (names and
  directions), and against the die edges that may hold pins;
- each SDC, read alone and written back, against the flow's constraints
  resolved on the same layout, port delay by port delay (budget to
  0.01 ps and reference pin) and line by line for the rest, its worst
  slacks against the flow's (to 0.01 ps), and every worst slack against
  zero;
- the top timed on the engine's hand-off Liberty against the top timed on
  the views that its layout was built with, worst setup and hold slack at
  SS and FF in both modes, overall and through the engines' pins (to
  0.01 ps).

All of these passed on both grades (``make handoff``, which runs ``make
handoff_check``, and ``make handoff GRADE=1100``). ``make
handoff_bad_input`` shows each check failing on an input made for it (a
pin moved by 50 nm, a pin on the far edge, a top pin two tracks from its
table position, an input delay 1 ps off, an SDC that sources the sign-off
installation, an SDC whose setup uncertainty on ``clk`` is longer than
the period, the fast Liberty labelled as the slow one, and an unmeetable
setup uncertainty for the budget report). On the views of both grades all
eight failed as intended.

Outline and pins
----------------

The outline is 440.208 x 578.880 um (254,828 um2), 1.315 times as tall as
it is wide. Its signal pins lie on M5 on the south and north edges, within
80 um of the spine at x = 220.104 um. The documents, the ring input, both
clocks, both resets, ``scan_en`` and the scan chains of pairs 0 and 1 use
the south edge. Results, the ring output and the scan chains of pairs 2
and 3 use the north edge. The spine's two chains enter south and leave
north.

Every pin is placed from the pin table (``flow/powassan_esc/pins.csv``),
which gives each pin's name, edge, layer, centre, size and direction. It
was taken from the layout of release 1.0.1 (top-r10), so every later build
and grade presents the same pins, and you can wire your chip to the table
or to the abstract of release 1.0.1. ``make handoff_check`` compares the
abstract with the table pin by pin, and found all 306 pins at their table
positions in both grades. The top's abstract of top-r20 and that of
top-f11 are byte-identical, and equal to the abstract of release 1.0.2.
The order within each edge is the one that the pin placer chose for
top-r10, which interleaves the buses, so each row below gives the span of
pin centres from the first to the last pin of a port.

.. list-table:: South edge (205 pins)
   :header-rows: 1

   * - Port
     - Pins
     - x (um)
   * - ``ring_in_valid``, ``ring_in_data``
     - 33
     - 199.020 to 206.796
   * - ``scan_in`` (chains 0 to 7, 16, 17)
     - 10
     - 199.692 to 240.396
   * - ``ring_rst_n``
     - 1
     - 201.420
   * - ``scan_out`` (chains 0 to 7)
     - 8
     - 205.740 to 232.620
   * - ``south_data``, ``south_id``
     - 144
     - 210.828 to 236.844
   * - ``clk``, ``ring_clk``
     - 2
     - 220.428 to 220.620
   * - ``scan_en``, ``rst_n``
     - 2
     - 221.004 to 222.444
   * - ``south_ready``, ``south_first``, ``south_valid``, ``south_tag``,
       ``south_last``
     - 5
     - 223.404 to 227.052

.. list-table:: North edge (101 pins)
   :header-rows: 1

   * - Port
     - Pins
     - x (um)
   * - ``scan_out`` (chains 8 to 17)
     - 10
     - 140.268 to 239.148
   * - ``north_data``
     - 48
     - 152.556 to 273.708
   * - ``scan_in`` (chains 8 to 15)
     - 8
     - 199.788 to 240.300
   * - ``ring_out_data``, ``ring_out_valid``
     - 33
     - 238.860 to 273.324
   * - ``north_ready``, ``north_valid``
     - 2
     - 278.700 to 278.892

Each pin is a 0.024 x 0.084 um shape at the edge. The west and east edges
hold no signal pins, which ``make handoff_check`` confirms.

Inside the block, the engine's 482 signal pins lie on M4 on its spine edge
and on no other edge, as ``make handoff_pins`` checks (engine-r7 and
engine-f1, whose abstracts are byte-identical). In the engine's abstract
(R0) that is the west edge, from ``disp_valid`` at 2.748 um to
``ring_clk`` at 118.188 um, in the order dispatch, credit and idle, exit
message, exit result, hand-off, ring in, ring out, scan, ``rst_n`` and the
clocks. The west engine of each pair is placed mirrored, so its pins face
the spine too.

Layers
------

The top routes its signals on M2 to M7, and crosses the engines on M6 and
M7 only, because the engines obstruct M1 to M5. M8 and M9 carry the power
mesh alone. The abstract obstructs M1 to M9 over the whole outline, so no
metal of the kit's nine is left free above the block, and your chip
routing must go around it. Your grid connects to the block through the M9
supply pins below.

Power
-----

The mesh is drawn on M8 (horizontal) and M9 (vertical), with straps 2.0 um
wide every 10 um on each net, the two nets alternating every 5 um. The M9
straps are the block's supply pins. The abstract, the same in both grades
(``make handoff``), gives them as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - M9 straps
     - Centres
     - Extent
   * - ``VDD``
     - 44, 2.0 um wide
     - x = 5 + 10k um, k = 0 to 43
     - the whole height of the outline
   * - ``VSS``
     - 43, 2.0 um wide
     - x = 10 + 10k um, k = 0 to 42
     - the whole height of the outline

The abstract also gives the short ends of the M1, M2, M6 and M8 straps at
the west and east edges as pins of the same nets. ``make handoff_check``
found the supply pin shapes of every layer equal in the LEF and the GDS
(100,728.252 um2 on M9) in both grades.

Via stacks join the mesh to the engines' M5 straps (0.216 um every 2.7 um
on each net, the engine's supply pins) and to the spine's M5 straps
(0.216 um, 2.16 um pitch). Each stack from M5 to M8 holds at most six rows
of cuts, and the M5 straps are wide enough for three columns of cuts in
them. Inside the engine, the SRAMs' supply vias take 72 nm of M4.

The IR analysis feeds the mesh on M9 at one point a rail every 50 um: 108
VDD points at x = 5 + 50i, y = 25 + 50j um and 99 VSS points at
x = 30 + 50i, y = 50 + 50j um. Your grid must reach the M9 pins at least
at these points. The 3% static drop of each rail is shared as 2.5% for the
top's mesh and 0.5% inside the engine. With ideal sources at the feed
points, ``make ir_split`` reads the drops below at SS. The 1.1 GHz grade
assumes more SRAM power, in proportion to its clock.

.. list-table:: Static IR drop at SS (``make ir_split``)
   :header-rows: 1

   * - Place and rail
     - 1.0 GHz (engine-r7, top-r20)
     - 1.1 GHz (engine-f1, top-f11, ``GRADE=1100``)
   * - SRAM power assumed, 64x256 / 64x28, at full rate
     - 2.5 / 0.4 mW
     - 2.75 / 0.44 mW
   * - Inside the engine, VDD / VSS
     - 0.18% / 0.16%
     - 0.21% / 0.22%
   * - Spine, VDD / VSS
     - 1.48% / 2.07%
     - 1.56% / 2.06%
   * - At an engine, top and engine together, worst
     - 1.28%
     - 1.39%

Release 1.0.2's top-r11 read 1.51% (VDD) and 2.06% (VSS) on the spine.
These figures rest on the SRAMs' assumed power and are estimates. The
sign-off run of top-r6 read 0.66% in its IR check and 291.3 mW in its
power check, and no sign-off figures of top-r20 or top-f11 are quoted
here. The drop of your own grid up to the feed points comes on top of
these figures, so it must be budgeted against the chip's own limit.

Clocks
------

``clk`` runs at 1.0 GHz in the functional mode of the 1.0 GHz grade and
at 1.1 GHz (0.909 ns) in that of the 1.1 GHz grade. ``ring_clk`` runs at
200 MHz in both, asynchronous to ``clk``, and both clocks run at 100 MHz
in scan shift. The setup uncertainty is 30 ps and the hold uncertainty
10 ps. Each clock has one tree inside the block, and its registers are
clocked well after the edge at the pin. Each build has its own mean
arrivals over the top's own registers, because they follow its clock
trees, so take the column of the grade that you integrate. ``make
handoff`` measures them:

.. list-table:: Mean clock arrival at the top's registers, from the clock pin
   :header-rows: 1

   * - Clock and corner
     - 1.0 GHz (top-r25, ``make clock_report``)
     - 1.1 GHz (top-f16, ``make clock_report GRADE=1100``)
   * - ``clk``, SS
     - 717.4 ps
     - 694.1 ps
   * - ``clk``, TT
     - 512.5 ps
     - 497.4 ps
   * - ``clk``, FF
     - 393.9 ps
     - 383.5 ps
   * - ``ring_clk``, SS
     - 693.2 ps
     - 604.0 ps
   * - ``ring_clk``, TT
     - 483.7 ps
     - 422.9 ps
   * - ``ring_clk``, FF
     - 362.5 ps
     - 318.4 ps

These are the arrivals of the tops of ``make signoff`` at f8d2484, built
with the planned ``ring_clk`` tree, the shared extraction and the engines'
derived ring budgets. top-r24 and top-f15, the tops of release 1.1.1, read
720.5 and 747.5 ps for ``clk`` and 649.2 and 640.6 ps for ``ring_clk`` at
SS. Release 1.1's top-r20 and top-f11 read 767.7 and 752.2 ps for ``clk`` and 685.7
and 512.2 ps for ``ring_clk`` at SS, and release 1.0.2's top-r11 730.2 ps
and 537.7 ps. ``ring_clk`` now has a trunk in the spine with a tap for
each band and for each pair's engines, delayed until every ring register
of the top and of the engines lies within 50 ps of the top's ring mean.

Every port is registered inside the block, and its budget counts from the
mean arrival of its clock at the block's registers. Balance your clock
tree so that the registers that drive and take these ports are clocked
that mean arrival after the edge at the block's clock pin, taken from the
column of your grade. The budgets then hold as written. ``make
clock_report`` holds the port registers of both levels within 30 ps
(``clk``) and 200 ps (``ring_clk``) of their clock's mean arrival, the
allowances that the engine's budgets set aside, and it holds every ring
register of both levels within 50 ps of the top's ring mean. The block's
own port registers lie at most 25.5 ps (``clk``, FF) and 17.2 ps
(``ring_clk``, FF) from the mean on top-r25, and at most 24.0 ps and
18.6 ps on top-f16. On top-f11 the ``ring_clk`` figure was 113.6 ps.

The hand-off SDCs name the reference register instead (Hand-off views),
and the Liberty views carry the arrival as numbers. For example, the
Liberty views ask the south inputs to be held up to 715.8 ps (1.0 GHz)
and 738.1 ps (1.1 GHz) after the edge at ``clk``, where release 1.0.2's
top-r11 read 702.2 ps.

.. list-table:: Port budgets, from the clock arrival at the registers, in both grades
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, max / min
     - Scan shift, max / min
   * - ``south_*`` inputs
     - ``clk``
     - 500 / 50 ps in
     - 2,000 / 0 ps in
   * - ``south_ready``
     - ``clk``
     - 500 / 0 ps out
     - 2,000 / 0 ps out
   * - ``north_ready``
     - ``clk``
     - 400 / 50 ps in
     - 2,000 / 0 ps in
   * - ``north_valid``, ``north_data``
     - ``clk``
     - 400 / 0 ps out
     - 2,000 / 0 ps out
   * - ``ring_in_*``
     - ``ring_clk``
     - 2,200 / 50 ps in
     - 2,000 / 0 ps in
   * - ``ring_out_*``
     - ``ring_clk``
     - 2,200 / 0 ps out
     - 2,000 / 0 ps out
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of the ``clk`` chains
     - ``clk``
     - 500 / 50 ps (``scan_in`` untimed)
     - 2,000 / 0 ps
   * - ``scan_in`` and ``scan_out`` of the ``ring_clk`` chains
     - ``ring_clk``
     - 500 / 50 ps (``scan_in`` untimed)
     - 2,000 / 0 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 500 ps to their synchronizers, no hold
     - 500 ps, no hold

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output sees 10 fF
in these constraints. The south budget of 500 ps allows for a retrieval
queue one block away, and the north budget of 400 ps for an adjacent result
merger.

Engine clock latency
~~~~~~~~~~~~~~~~~~~~

The engine's clock trees are built from BUFx8 and larger buffers (556 of
them in engine-r7 and 613 in engine-f1). The engine publishes its clock
latency beside its Liberty views, one file a corner
(``esc_engine_CORNER.latency``). Each gives the mean arrival at the
engine's port registers, from the clock pin, for three slews at the pin.
Balance the tap that drives an engine's clock pin by the entry at the slew
that the tap gives there, so that the engine's port registers are clocked
at the mean arrival of the registers that face them. Each grade's top
balances its engine taps to its own engine's tables, and its ECO trims the
routed ``clk`` taps before it repairs hold at SS and FF.

.. list-table:: Engine latency from the clock pin to the port registers (``make engine_views``)
   :header-rows: 1

   * - Clock
     - Slew at the pin
     - 1.0 GHz, engine-r7, SS / TT / FF
     - 1.1 GHz, engine-f1, SS / TT / FF
   * - ``clk`` (407 port registers)
     - 10 ps
     - 368.7 / 266.8 / 208.3 ps
     - 383.0 / 279.4 / 219.4 ps
   * - 
     - 20 ps
     - 372.3 / 270.1 / 210.8 ps
     - 386.6 / 282.6 / 222.0 ps
   * - 
     - 40 ps
     - 379.1 / 275.2 / 214.3 ps
     - 393.4 / 287.7 / 225.5 ps
   * - ``ring_clk`` (313 port registers)
     - 10 ps
     - 292.6 / 212.7 / 166.8 ps
     - 298.4 / 218.3 / 171.5 ps
   * - 
     - 20 ps
     - 296.2 / 216.0 / 169.3 ps
     - 302.1 / 221.9 / 174.6 ps
   * - 
     - 40 ps
     - 303.0 / 221.1 / 172.8 ps
     - 309.9 / 228.6 / 179.9 ps

With the slews that the engine's own constraints give at its pins, the
port registers' mean arrival lay 2.0 to 4.2 ps after the table's entry on
engine-r7 and 1.4 to 3.9 ps after it on engine-f1, in every corner (``make
clock_report``).

``make clock_report`` judges every port register against its clock's
mean: the engine's against the engine's own mean, the top's against the
top's, and the engines' port registers inside the top, at the pin arrival
plus the published latency, against the top's mean. The table gives the
largest distance in each case. Every case passed in both grades.

.. list-table:: Port registers from the mean arrival at SS, TT, FF (``make clock_report``)
   :header-rows: 1

   * - Registers
     - Clock
     - 1.0 GHz mean, engine-r7 and top-r20
     - 1.0 GHz largest distance
     - 1.1 GHz mean, engine-f1 and top-f11
     - 1.1 GHz largest distance
     - Allowance
   * - Engine's own
     - ``clk``
     - 379.7, 271.9, 210.7 ps
     - 10.1, 5.2, 4.7 ps
     - 392.4, 282.9, 220.3 ps
     - 12.3, 7.7, 5.4 ps
     - 30 ps
   * - Engine's own
     - ``ring_clk``
     - 300.3, 216.6, 169.0 ps
     - 4.9, 6.2, 6.8 ps
     - 303.9, 220.6, 172.4 ps
     - 8.4, 6.4, 8.1 ps
     - 200 ps
   * - Top's own
     - ``clk``
     - 767.7, 547.2, 419.6 ps
     - 13.0, 17.5, 27.0 ps
     - 752.2, 535.6, 410.5 ps
     - 22.9, 4.2, 18.1 ps
     - 30 ps
   * - Top's own
     - ``ring_clk``
     - 685.7, 493.1, 381.7 ps
     - 9.2, 5.5, 4.1 ps
     - 512.2, 358.8, 270.9 ps
     - 113.6, 84.4, 67.9 ps
     - 200 ps
   * - Engines' in the top
     - ``clk``
     - the top's
     - 21.5, 9.2, 13.2 ps
     - the top's
     - 6.2, 8.7, 17.0 ps
     - 30 ps
   * - Engines' in the top
     - ``ring_clk``
     - the top's
     - 49.1, 28.1, 17.9 ps
     - the top's
     - 191.1, 152.9, 130.2 ps
     - 200 ps

The top's distances moved in the 1.0 GHz grade. Release 1.0.2's top-r11
read 23.2, 8.3 and 21.3 ps (top's ``clk``), 53.2, 47.3 and 43.8 ps (top's
``ring_clk``), 7.4, 7.5 and 12.2 ps (engines' ``clk``) and 129.5, 109.8
and 98.1 ps (engines' ``ring_clk``).

The engines' ``ring_clk`` registers follow the top's ``ring_clk`` tree.
On top-r25 and top-f16, built with the planned tree, every engine's ring
registers lie within 29.2 ps and 29.9 ps of the top's ring mean at every
corner, and adjacent ring nodes within 14.5 and 15.9 ps (``make
clock_report``). The engines' ring budgets take their least delays from
these targets (Engine budgets). Left to the tree
builder, the tree differed between the grades. At SS on top-r20 they lay from 49.1 ps
before the top's mean (pair 0) to 5.5 ps after it (pair 3). On top-f11
they lay later the farther their pair was along the ring, from 28.9 ps
before the mean in pair 0 to 191.1 ps after it in pair 2 and 178.7 ps in
pair 3, which takes most of the 200 ps allowance. In release 1.0.2 they
lay from 5.5 ps after the mean in pair 0 to 129.5 ps after it in pair 3.
The ring budgets of the engine allow for this (Engine budgets).

Flat timing
~~~~~~~~~~~

Flat timing across both levels, with the engines' routed netlists and
parasitics (``make flat_timing_all`` and ``make flat_timing_all
GRADE=1100``), gives the worst slacks below. Both runs passed all 40 rows,
and no case has a negative slack. Paths through the engines' SRAMs rest on
their typical-only views and are estimates.

.. list-table:: Worst slack in flat timing
   :header-rows: 1

   * - Corner, mode and check
     - 1.0 GHz (engine-r7, top-r20)
     - 1.1 GHz (engine-f1, top-f11)
   * - SS, functional, setup
     - +23.0 ps (``south_valid`` into the south band's FIFO count)
     - +4.7 ps (into the south band's input FIFO, ``tail_data``)
   * - SS, functional, hold
     - +36.1 ps (a scan input inside an engine)
     - +48.1 ps (a scan input inside an engine)
   * - SS, scan shift, setup
     - +415.8 ps (``rst_n`` into its synchronizer)
     - +413.9 ps (``rst_n`` into its synchronizer)
   * - SS, scan shift, hold
     - +31.5 ps (``south_valid`` into the south band)
     - +0.9 ps (``south_first`` into ``u_south/south_ready``)
   * - TT, functional, setup
     - +147.6 ps (``south_valid`` into the FIFO count)
     - +109.8 ps (``south_valid`` into the FIFO count)
   * - TT, functional, hold
     - +22.3 ps (station 3 into the list)
     - +30.3 ps (a scan input inside an engine)
   * - FF, functional, hold
     - +8.3 ps (station 3 into the list)
     - +13.6 ps (``south_ready`` output)
   * - FF, scan shift, hold
     - +8.3 ps (station 3 into the list)
     - +9.2 ps (``ring_in_data`` into the south band)
   * - FF, setup
     - not in the run
     - not in the run

Release 1.0.2's top-r11 read +20.8 ps of setup (``south_ready`` output)
and +14.7 ps of hold at SS, +145.2 ps and +12.8 ps at TT, and +8.9 ps of
hold at FF. With the engines' Liberty views in place of their netlists,
the same runs read +23.0 ps of setup at SS and +8.3 ps of hold at FF in
the functional mode on top-r20 (release 1.0.2: +30.9 and +15.6 ps), and
+4.7 ps and +13.6 ps on top-f11.

Resets
------

Both resets are asynchronous at the pins and active low, and each is
synchronized by two stages in its own domain in the south band. The top
bounds them with 500 ps from the pin and times no hold on them. The order
and the minimum lengths below are those of the specification (Clocks,
resets and modes), and they are the same in both grades.

- Hold ``rst_n`` low for at least 100 ``clk`` cycles and ``ring_rst_n``
  for at least 4 ``ring_clk`` cycles.
- At power-up, ``ring_rst_n`` must fall no later than ``rst_n``, so that
  load enable is set in the north node before the core copies it.
- Counting the rising ``clk`` edges after ``rst_n`` falls,
  ``south_ready`` is sampled low from the fourth and ``north_valid`` from
  the ninth, and ``south_ready`` stays low for 16 cycles after the reset
  is released. The engines of pair k leave reset k+3 cycles after the
  south band.
- ``ring_out_valid`` is sampled low from the thirteenth ``ring_clk`` edge
  after ``ring_rst_n`` falls, when the ring reset has passed ten nodes.
  Counting the rising ``ring_clk`` edges after ``ring_rst_n`` rises, a
  word sampled at the fourth edge or later is taken.

No reset splits a row write of the ring between the engines of a pair. A
ring reset starts no write, and a row whose request the core has seen is
written whole. The core's acknowledge and row write follow the
synchronized request alone, so a core reset neither stops nor repeats a
write, and both engines of a pair write the row or neither does
(specification, Register ring). The RTL took this change after the freeze
(design review, finding M1). ``make handoff_bench_sim_top`` ran the
testbench's reset and hand-off run, with both resets around the last word
of a LEAF frame, on the routed netlists of top-r20 with engine-r7 and of
top-f11 with engine-f1 (``GRADE=1100``, at 0.909 ns), and it passed on
both.

The block has no ring reset output, so each scorer takes ``ring_rst_n``
from your reset logic. The interface document's Resets section gives what
a reset of one domain alone keeps and loses.

Ring between scorers
--------------------

The ring has no back-pressure. A word taken on ``ring_in`` leaves on
``ring_out`` exactly 10 ``ring_clk`` cycles later, in order, so twelve
scorers chained ``ring_out`` to ``ring_in`` pass a word in 120 ring cycles
(600 ns). ``ring_out_valid`` and ``ring_out_data`` are register outputs.

A hop between two scorers has one ``ring_clk`` period of 5.0 ns in both
grades. The top's Liberty views (``make handoff``) give the times below,
from the edge at ``ring_clk``, as the worst entries of their tables. With
the 30 ps uncertainty, the rest of the period at SS is left for the wire
and for the skew of ``ring_clk`` between the two scorers.

.. list-table:: Ring ports from the edge at ``ring_clk``
   :header-rows: 1

   * - Figure
     - 1.0 GHz (top-r20)
     - 1.1 GHz (top-f11)
   * - ``ring_out`` valid at most, SS
     - 1,348.5 ps
     - 1,356.5 ps
   * - ``ring_in`` needed at most, SS
     - 347.9 ps
     - 182.6 ps
   * - Left for wire and skew, SS
     - about 4.0 ns
     - about 3.8 ns
   * - ``ring_out`` changes at the earliest, FF
     - 444.3 ps
     - 417.1 ps
   * - ``ring_in`` held up to, FF
     - 373.1 ps
     - 228.0 ps

Release 1.0.2's top-r11 read 1,288.9 ps and 152.7 ps at SS and 391.2 ps
and 256.9 ps at FF. Note that the 1.0 GHz top now leaves less hold margin
on the ring (71.2 ps at FF before the uncertainty, against 134.3 ps in
release 1.0.2 and 189.1 ps in the 1.1 GHz grade).

The frames are those of the interface document's Register ring section.
Three of its rules change in a chain:

- Each engine decrements the hop field of a NODE or LEAF header by one,
  modulo 16, and takes the frame at hop 0 or 15. A chain of scorers has
  8 engines a scorer, so a frame with hop 2p is written into pair p of
  scorers 0, 2, 4 and so on from the start of the chain, and a frame with
  hop 2p + 8 into pair p of scorers 1, 3, 5 and so on. To load the same
  model into all twelve, send each row with both hops. One chain cannot
  load different models into scorers whose positions differ by two.
- The south node of a scorer that is not drained marks a NODE or LEAF
  frame rejected, and the mark stays set, so the frame is written in no
  later scorer either. BOUND, SET_LOAD, CLEAR_LOAD and CLEAR_ERRORS frames
  act on every scorer that they pass, each scorer taking or refusing a
  BOUND by its own state and passing a refused one on unchanged.
- The north node of each scorer writes its own drained and load bits into
  a passing STATUS word, the engines shift their error bits through bits 8
  to 1, and each south node ORs its error into bit 0. A STATUS word at the
  end of the chain therefore shows the drained and load state of the last
  scorer only, the error bits of its eight engines, and the south error of
  every scorer. One STATUS word cannot show that every scorer is drained,
  so you must establish that otherwise before you write, for example with
  a ring for each scorer. After the writes, a STATUS word with bit 0 clear
  shows that no scorer rejected one.

Scan
----

Each scorer has 18 chains. Every flip-flop is scanned and inverts, and a
chain inverts end to end when its flip-flops and inverters add up to an odd
number. ``scan_out`` is low while ``scan_en`` is low. Shift runs both
clocks at 100 MHz. A chain's polarity follows the build, because the
layout can add inverters to it, so check the build that you integrate.
``make scan_sim_top`` shifted all 18 chains for 12,424 cycles with every
bit compared, on top-r20 with engine-r7 and on top-f11 with engine-f1
(``make scan_sim_top GRADE=1100``), and found each chain's length and
polarity as the table gives them. ``make scan_sim_engine`` found the same
two engine chains on engine-r7 and engine-f1. The two grades have the same
polarities, although their chains hold different numbers of inverters.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - End to end, 1.0 GHz (top-r20)
     - End to end, 1.1 GHz (top-f11)
     - Pins
   * - 0, 2, ..., 14 (each engine's core chain)
     - ``clk``
     - 6,068
     - non-inverting
     - non-inverting
     - chains 0 to 7 south, 8 to 15 north
   * - 1, 3, ..., 15 (each engine's ring chain)
     - ``ring_clk``
     - 315
     - inverting
     - inverting
     - as above
   * - 16 (the spine's core chain)
     - ``clk``
     - 4,771
     - inverting
     - inverting
     - in south, out north
   * - 17 (the spine's ring chain)
     - ``ring_clk``
     - 116
     - non-inverting
     - non-inverting
     - in south, out north

Chain 2k and 2k+1 belong to engine k, in the order P0W, P0E, P1W, P1E,
P2W, P2E, P3W, P3E. The longest chain takes 6,068 shift cycles, or
60.7 us at 100 MHz. Chain 16 changed in the 1.0 GHz grade. Release 1.0.2's
top-r11 held 4,770 flip-flops in it, non-inverting, and the copy of
``south_ready`` (``ready_take``) adds one, so the chain now inverts.

Engine budgets
--------------

Inside the block, each engine is timed against port budgets that count
from the mean clock arrival at its registers (``make handoff``). At SS
these are 383.4 ps for ``clk`` and 348.4 ps for ``ring_clk`` on engine-r8
and 355.4 ps and 266.0 ps on engine-f2, and at FF 214.0 ps and 192.7 ps on
engine-r8 and 203.1 ps and 152.3 ps on engine-f2. Every engine port is
registered on both sides. The derivations take SS figures of RVT cells
(flip-flop clock to output 80 ps, setup 41 ps, a BUFx4 65 ps into 12 fF
and 90 ps into 23 fF), M4 and M5 wires of about 20 ohm/um and 0.18 fF/um,
and 5% for OCV, rounded up to the next 50 ps. None of these terms depends
on the core period, so the budgets are the same in both grades, and the
part of the period that the engine keeps for its own side of each path
follows the grade. A ``clk`` port register may lie 30 ps from the mean
arrival and a ``ring_clk`` port register 200 ps. The larger ring allowance
is needed because the top's ``ring_clk`` tree reaches the engines at
different times along the ring, up to 191.1 ps after the top's mean at SS
on top-f11 and 5.5 ps after it on top-r20 (``make clock_report``). The
engine's constraints give the same derivation in their header. In scan
shift every group has 2,500 ps in and out, the top's 2.0 ns and up to
0.5 ns of repeated wire across the block.

The least delays are the same in both modes. The ``clk`` inputs take 30 ps
and the ``clk`` outputs 0 ps: the fastest station register (36 ps at FF)
with its BUFx4 (29 ps), less the 30 ps allowance, leaves 35 ps. The ring
inputs and ``scan_in[1]`` take -80 ps, and the ring outputs and
``scan_out[1]`` -140 ps. Their skew is bounded by the ring targets, not by
the 200 ps allowance, which the setup budgets take: ``make clock_report``
holds every ring register of the top and of the engines within 50 ps of
the top's ring mean, so the register at the far end of a ring hop lies
within 100 ps of the engine's mean arrival. No repeater on the hop is
counted, and the register figures are the extremes of the kit's FF tables
for DFFHQN and SDFH cells of every Vt: the least clock to output, 22 ps,
less 100 ps gives -78 ps in, and 100 ps of skew with the largest hold
time, 38 ps, gives -138 ps out, each rounded down to the next 10 ps. The
sign-off configurations of both engine levels hold the same budgets and
least delays.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Budget, functional (least delay, both modes)
     - Derivation (ps)
     - Left in the engine, 1.0 GHz (1,000 ps)
     - Left in the engine, 1.1 GHz (909 ps)
   * - Dispatch
     - ``disp_*`` in
     - 200 ps in (30 ps)
     - 80 register + 65 BUFx4 on 60 um + 7 wire + 30 skew + 8 OCV = 190
     - 770 ps
     - 679 ps
   * - Exit result
     - ``exit_result_*`` in
     - 200 ps in (30 ps)
     - as dispatch
     - 770 ps
     - 679 ps
   * - Reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in[0]`` in
     - 200 ps in (30 ps)
     - as dispatch
     - 770 ps
     - 679 ps
   * - Credit
     - ``credit_*``, ``idle`` out
     - 100 ps out (0 ps)
     - 7 wire + 41 setup + 30 skew + 2 OCV = 80
     - 870 ps
     - 779 ps
   * - Exit message
     - ``exit_valid``, ``exit_buf``, ``exit_score``, ``exit_id``,
       ``exit_tag`` out
     - 100 ps out (0 ps)
     - as credit
     - 870 ps
     - 779 ps
   * - Scan out
     - ``scan_out[0]`` out
     - 100 ps out (0 ps)
     - as credit
     - 870 ps
     - 779 ps
   * - Hand-off
     - ``hand_*`` out
     - 250 ps out (0 ps)
     - 7 wire + 90 repeater on 130 um M5 + 28 wire + 41 setup + 30 skew +
       8 OCV = 204
     - 720 ps
     - 629 ps
   * - Ring in
     - ``ring_in_*``, ``scan_in[1]`` in
     - 600 ps in (-80 ps)
     - 80 register + 240 for three repeaters + 50 wire + 200 skew + 19 OCV
       = 589, over the longest hop of about 290 um
     - the same in both, on the 5.0 ns ring clock
     - the same in both, on the 5.0 ns ring clock
   * - Ring out
     - ``ring_out_*``, ``scan_out[1]`` out
     - 550 ps out (-140 ps)
     - 240 repeaters + 50 wire + 41 setup + 200 skew + 17 OCV = 548
     - the same in both, on the 5.0 ns ring clock
     - the same in both, on the 5.0 ns ring clock

The share left in the engine is the period less the budget and the 30 ps
setup uncertainty. The 30 ps ``clk`` allowance is the tighter of the
clock rule (5% of the period, 50 ps at 1.0 GHz and 45.5 ps at 1.1 GHz)
and the top's.

``make budget_slack`` times the top flat, with the engines' routed
netlists and parasitics, and reports each group's budgets, read from the
engine's own constraints, and its worst slack through the engines' pins,
at SS and FF in both modes. On the layouts of ``make signoff`` at f8d2484
every group meets both, and the least hold below is the least over both
modes and corners:

.. list-table:: Slack through the engines' pins by group, flat (``make budget_slack``)
   :header-rows: 1

   * - Group
     - 1.0 GHz (engine-r8, top-r25): setup at SS, least hold
     - 1.1 GHz (engine-f2, top-f16): setup at SS, least hold
   * - Dispatch
     - +427.2 ps, +29.4 ps
     - +349.4 ps, +24.6 ps
   * - Exit result
     - +416.0 ps, +28.4 ps
     - +370.3 ps, +30.1 ps
   * - Reset and scan
     - +208.8 ps, +16.7 ps (FF, shift)
     - +161.7 ps, +9.9 ps (FF, shift)
   * - Credit
     - +419.7 ps, +27.6 ps
     - +302.5 ps, +62.1 ps
   * - Exit message
     - +307.4 ps, +20.9 ps
     - +283.8 ps, +7.8 ps (SS)
   * - Scan out
     - no functional path, +112.1 ps (FF, shift)
     - no functional path, +140.2 ps (FF, shift)
   * - Hand-off
     - +81.4 ps, +42.3 ps
     - +40.8 ps, +41.3 ps
   * - Ring in
     - +2,798.8 ps, +110.6 ps (FF, shift)
     - +3,018.0 ps, +97.5 ps (FF, shift)
   * - Ring out
     - +2,798.8 ps, +202.5 ps
     - +3,018.0 ps, +190.4 ps

Least holds are at FF in the functional mode unless marked. The ring
groups' hold slack is large because each side of a hop is held to its own
least delay: the engine's hold repair delays its ring inputs and outputs
against -80 ps and -140 ps, so a hop between two engines carries the
delay that both of them added. ``scan_out[0]`` carries no timing path in the functional mode,
because the top gates it with ``scan_en``.

Estimates and open items
------------------------

- The SRAMs' Liberty views are typical only and carry a 10% derate. Every
  figure of a path through an SRAM, the power and the IR-drop figures are
  estimates. No port path of the engine passes an SRAM in either grade, so
  the Liberty views' arcs do not rest on them (``make handoff``).
- The kit draws no layout for the SRAMs: their cells are empty in both
  GDS files. You must merge the SRAMs' own layouts before your DRC and
  LVS.
- The south-to-list latency of 308 cycles counts the SRAMs' read cycle as
  the project's SRAM model gives it. ``make latency_sim_top`` measured it
  on top-r20 with engine-r7 and on top-f11 with engine-f1
  (``GRADE=1100``), 308 cycles in both, which is 308 ns at 1.0 GHz and
  about 280 ns at 1.1 GHz.
- No sign-off run of engine-r7, top-r20, engine-f1 or top-f11 is quoted on
  this page. The IR check and power figures under Power are those of
  top-r6.
