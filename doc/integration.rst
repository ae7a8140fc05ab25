Powassan-ESC integration notes
==============================

Powassan-ESC (level ``powassan_esc``) is a hard block of 440.208 x 578.880 um
in ASAP7 that scores search documents against a tree ensemble at 1.0 GHz.
You place twelve of them on the chip. Each one holds eight copies of the
hardened engine (level ``esc_engine``) in four mirrored pairs around a
spine, and 56 SRAMs. This page gives what you need to place, power, clock,
reset, load and test the block. The figures come from the final layouts,
runs engine-r7 (``make engine_views``) and top-r10 (``make top_eco``, the
top after its clock tap trim and hold ECO), both built at a949d91, and each
names the make rule that measured it. This page quotes no sign-off run of
these layouts. The README's Sign-off section gives the last recorded one.

Release 1.0.2 built the top again as top-r11, with every pin placed from
the pin table (Outline and pins). Its netlist and parasitics are
byte-identical to those of top-r10, and its DEF differs only in each pin's
placement status, so every top-r10 figure on this page holds for top-r11.

Hand-off views
--------------

``make handoff`` writes one folder a level under ``build/handoff/`` from the
final layout databases. It runs one timing session a corner, because with
several corners loaded the fast views would get the slow clock to output.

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

The SDCs stand alone. They are written by ``write_sdc`` after the flow's
own constraints have been read on the final layout. The flow counts each
port budget from the clock arrival at one register near the mean of the
block's registers, and the SDC gives it as a delay from the clock edge at
the clock port instead: the budget plus (inputs) or less (outputs) that
register's measured arrival, late for input setup and output hold and
early otherwise. A bound between the two clocks that ignores clock latency
is given again at the outputs, less the same arrival, so that it stays
exact. There is one SDC for each mode (``func``, ``shift``) and corner,
because the arrival differs by corner, and the notes list the arrivals.
Because your clock is ideal at the port, the SDCs lose the credit that the
flow gives for the clock path that the reference register shares with the
block's own registers. Their input slacks equal the flow's, and their
output slacks are tighter by up to 26.5 ps (setup) and 20.9 ps (hold) in
the engine and 42.5 ps and 59.9 ps in the top at SS (engine-r7 and
top-r10, ``make handoff_check``). The tightest is the top's functional
output setup slack at SS, +18.5 ps against the flow's +60.9 ps.

The engine's timing views hold the functional and the scan arcs. The top's
are timed in scan shift, which leaves every port timed, so they also hold
the scan arcs. A model of top-r6 written at SS under the functional
constraints, compared once by hand, had the same functional arcs. That
comparison was not repeated on top-r10.

``make handoff_check`` reads every view back and fails on a mismatch:

- each abstract's pins against the GDS pin shapes (names, layers and boxes
  within 0.001 um), against the Liberty views and the netlist (names and
  directions), and against the die edges that may hold pins;
- each SDC, read alone and written back, against the flow's constraints
  resolved on the same layout, port delay by port delay (to 0.01 ps) and
  line by line for the rest, and its worst port slacks against the flow's,
  which they may undercut but never exceed;
- the top timed on the engine's hand-off Liberty against the top timed on
  the views that its layout was built with, worst setup and hold slack at
  SS and FF in both modes, overall and through the engines' pins (to
  0.01 ps).

All of these passed on engine-r7 and top-r10 (``make handoff``, which
runs ``make handoff_check``). ``make handoff_bad_input`` shows each check
failing on an input made for it (a pin moved by 50 nm, a pin on the far
edge, an input delay 1 ps off, an SDC that sources the sign-off
installation, the fast Liberty labelled as the slow one, and an
unmeetable setup uncertainty for the budget report). On the views of
engine-r7 and top-r10 all six failed as intended.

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
or to the abstract of release 1.0.1. ``make handoff_check`` compares the abstract
with the table pin by pin. The order within each edge is the one that the
pin placer chose for top-r10, which interleaves the buses, so each row
below gives the span of pin centres from the first to the last pin of a
port.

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
and on no other edge, as ``make handoff_pins`` checks (engine-r7). In the engine's
abstract (R0) that is the west edge, from ``disp_valid`` at 2.748 um to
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
straps are the block's supply pins. The abstract of top-r10 (``make
handoff``) gives them as follows.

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
(100,728.252 um2 on M9).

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
points, ``make ir_split`` on engine-r7 and top-r10 at SS reads 0.18% (VDD)
and 0.16% (VSS) inside the engine, 1.51% and 2.06% on the spine, and at
most 1.28% in all at an engine. These figures rest on the SRAMs' assumed
power (2.5 mW for each 64x256 and 0.4 mW for each 64x28 at full rate) and
are estimates. The sign-off run of top-r6 read 0.66% in its IR check and
291.3 mW in its power check, and no sign-off figures of top-r10 are
quoted here. The drop of your own grid up to the feed points comes on top
of these figures, so it must be budgeted against the chip's own limit.

Clocks
------

``clk`` runs at 1.0 GHz in the functional mode and ``ring_clk`` at
200 MHz, asynchronous to it. Both run at 100 MHz in scan shift. The setup
uncertainty is 30 ps and the hold uncertainty 10 ps. Each clock has one
tree inside the block, and its registers are clocked well after the edge
at the pin. Each build has its own mean arrivals over the top's own
registers, because they follow its clock trees, so take the row of the
build that you integrate. ``make handoff`` measures them:

.. list-table::
   :header-rows: 1

   * - Build (releases)
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
   * - top-r10 (1.0, 1.0.1)
     - 730.2 ps
     - 522.7 ps
     - 402.3 ps
     - 537.7 ps
     - 375.1 ps
     - 282.7 ps
   * - top-r11 (1.0.2)
     - 730.2 ps
     - 522.7 ps
     - 402.3 ps
     - 537.7 ps
     - 375.1 ps
     - 282.7 ps

Every port is registered inside the block, and its budget counts from the
mean arrival of its clock at the block's registers. Balance your clock
tree so that the registers that drive and take these ports are clocked
that mean arrival after the edge at the block's clock pin. The budgets
then hold as written. ``make clock_report`` holds the port registers of
both levels within 30 ps (``clk``) and 200 ps (``ring_clk``) of their
clock's mean arrival, the allowances that the engine's budgets set aside.
On top-r10 the block's own port registers lie at most 23.2 ps (``clk``)
and 53.2 ps (``ring_clk``) from the mean at SS.

The hand-off SDCs and the Liberty views carry the arrival as numbers. For
example, at SS the SDC's maximum input delay on ``south_data`` is
500 + 785.8 = 1,285.8 ps after the edge at ``clk`` (785.8 ps being the late
arrival at the reference register), and the Liberty view asks the south
inputs to be held up to 702.2 ps after that edge.

.. list-table:: Port budgets, from the clock arrival at the registers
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
them in engine-r7). The engine publishes its clock latency beside its
Liberty views, one file a corner (``esc_engine_CORNER.latency``). Each
gives the mean arrival at the engine's port registers, from the clock pin,
for three slews at the pin. Balance the tap that drives an engine's clock
pin by the entry at the slew that the tap gives there, so that the
engine's port registers are clocked at the mean arrival of the registers
that face them. The top of top-r10 balances its engine taps to these
tables, and its hold ECO trims the routed ``clk`` taps at SS and FF.

.. list-table:: Engine latency from the clock pin to the port registers (engine-r7, ``make engine_views``)
   :header-rows: 1

   * - Clock
     - Slew at the pin
     - SS
     - TT
     - FF
   * - ``clk`` (407 port registers)
     - 10 ps
     - 368.7 ps
     - 266.8 ps
     - 208.3 ps
   * - 
     - 20 ps
     - 372.3 ps
     - 270.1 ps
     - 210.8 ps
   * - 
     - 40 ps
     - 379.1 ps
     - 275.2 ps
     - 214.3 ps
   * - ``ring_clk`` (313 port registers)
     - 10 ps
     - 292.6 ps
     - 212.7 ps
     - 166.8 ps
   * - 
     - 20 ps
     - 296.2 ps
     - 216.0 ps
     - 169.3 ps
   * - 
     - 40 ps
     - 303.0 ps
     - 221.1 ps
     - 172.8 ps

With the slews that the engine's own constraints give at its pins, the
port registers' mean arrival lay 2.0 to 4.2 ps after the table's entry in
every corner (``make clock_report``).

``make clock_report`` judges every port register against its clock's
mean: the engine's against the engine's own mean, the top's against the
top's, and the engines' port registers inside the top, at the pin arrival
plus the published latency, against the top's mean. The table gives the
largest distance in each case on engine-r7 and top-r10. Every case passed.

.. list-table:: Port registers from the mean arrival (``make clock_report``)
   :header-rows: 1

   * - Registers
     - Clock
     - Mean at SS, TT, FF
     - Largest distance at SS, TT, FF
     - Allowance
   * - Engine's own
     - ``clk``
     - 379.7, 271.9, 210.7 ps
     - 10.1, 5.2, 4.7 ps
     - 30 ps
   * - Engine's own
     - ``ring_clk``
     - 300.3, 216.6, 169.0 ps
     - 4.9, 6.2, 6.8 ps
     - 200 ps
   * - Top's own
     - ``clk``
     - 730.2, 522.7, 402.3 ps
     - 23.2, 8.3, 21.3 ps
     - 30 ps
   * - Top's own
     - ``ring_clk``
     - 537.7, 375.1, 282.7 ps
     - 53.2, 47.3, 43.8 ps
     - 200 ps
   * - Engines' in the top
     - ``clk``
     - the top's
     - 7.4, 7.5, 12.2 ps
     - 30 ps
   * - Engines' in the top
     - ``ring_clk``
     - the top's
     - 129.5, 109.8, 98.1 ps
     - 200 ps

The engines' ``ring_clk`` registers lie later the farther their pair is
along the ring, from 5.5 ps after the top's mean in pair 0 to 129.5 ps in
pair 3 at SS. The ring budgets of the engine allow for this (Engine
budgets).

Flat timing
~~~~~~~~~~~

Flat timing across both levels, with the engines' routed netlists and
parasitics (``make flat_timing_all`` on engine-r7 and top-r10), gives the
worst slacks below. No case has a negative slack. Paths through the
engines' SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Worst setup slack
     - Worst hold slack
   * - SS, functional
     - +20.8 ps (``south_ready`` output)
     - +14.7 ps (station 0's exit input register)
   * - SS, scan shift
     - +419.5 ps
     - +14.7 ps
   * - TT, functional
     - +145.2 ps
     - +12.8 ps (``north_data`` output)
   * - FF, functional
     - not in the run
     - +8.9 ps (``north_data`` output)
   * - FF, scan shift
     - not in the run
     - +8.9 ps

With the engines' Liberty views in place of their netlists, the same run
reads +30.9 ps of setup at SS and +15.6 ps of hold at FF in the
functional mode.

Resets
------

Both resets are asynchronous at the pins and active low, and each is
synchronized by two stages in its own domain in the south band. The top
bounds them with 500 ps from the pin and times no hold on them. The order
and the minimum lengths below are those of the specification (Clocks,
resets and modes).

- Hold ``rst_n`` low for at least 100 ``clk`` cycles and ``ring_rst_n``
  for at least 4 ``ring_clk`` cycles.
- At power-up, ``ring_rst_n`` must fall no later than ``rst_n``, so that
  load enable is set in the north node before the core copies it.
- ``south_ready`` is low from the fourth ``clk`` cycle after ``rst_n``
  falls, ``north_valid`` from the eighth, and ``south_ready`` stays low
  for 16 cycles after the reset is released. The engines of pair k leave
  reset k+3 cycles after the south band.
- ``ring_out_valid`` is defined from the thirteenth ``ring_clk`` cycle
  after ``ring_rst_n`` falls, when the ring reset has passed ten nodes.
  The ring takes words from the fourth ring cycle after ``ring_rst_n``
  rises.

No reset splits a row write of the ring between the engines of a pair. A
ring reset starts no write, and a row whose request the core has seen is
written whole. The core's acknowledge and row write follow the
synchronized request alone, so a core reset neither stops nor repeats a
write, and both engines of a pair write the row or neither does
(specification, Register ring). The RTL took this change after the freeze
(design review, finding M1). ``make handoff_bench_sim_top`` ran
the testbench's reset and hand-off run, with both resets around the last
word of a LEAF frame, on the routed netlists of top-r10 and engine-r7, and
it passed.

The block has no ring reset output, so each scorer takes ``ring_rst_n``
from your reset logic. The interface document's Resets section gives what
a reset of one domain alone keeps and loses.

Ring between scorers
--------------------

The ring has no back-pressure. A word taken on ``ring_in`` leaves on
``ring_out`` exactly 10 ``ring_clk`` cycles later, in order, so twelve
scorers chained ``ring_out`` to ``ring_in`` pass a word in 120 ring cycles
(600 ns). ``ring_out_valid`` and ``ring_out_data`` are register outputs.

A hop between two scorers has one ``ring_clk`` period of 5.0 ns. At SS the
top's Liberty view of top-r10 (``make handoff``) gives ``ring_out`` at
most 1,288.9 ps after the edge at ``ring_clk`` and asks ``ring_in`` to be
valid at most 152.7 ps after it (the worst entries of its tables), so
with the 30 ps uncertainty about 3.8 ns remain for the wire and for the
skew of ``ring_clk`` between the two scorers. For hold, the earliest
``ring_out`` change at FF is 391.2 ps after the edge and ``ring_in`` must
be held up to 256.9 ps after it.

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
  BOUND by its own state.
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
``make scan_sim_top`` shifted all 18 chains with engine-r7 for 12,424
cycles with every bit compared, on top-r10 (releases 1.0 and 1.0.1) and on
top-r11 (release 1.0.2, in ``make signoff`` at 18e1c2f), and found each
chain's length and polarity as the table gives them in both builds.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - End to end
     - Pins
   * - 0, 2, ..., 14 (each engine's core chain)
     - ``clk``
     - 6,068
     - non-inverting
     - chains 0 to 7 south, 8 to 15 north
   * - 1, 3, ..., 15 (each engine's ring chain)
     - ``ring_clk``
     - 315
     - inverting
     - as above
   * - 16 (the spine's core chain)
     - ``clk``
     - 4,770
     - non-inverting
     - in south, out north
   * - 17 (the spine's ring chain)
     - ``ring_clk``
     - 116
     - non-inverting
     - in south, out north

Chain 2k and 2k+1 belong to engine k, in the order P0W, P0E, P1W, P1E,
P2W, P2E, P3W, P3E. The longest chain takes 6,068 shift cycles, or
60.7 us at 100 MHz. Chain 16 holds 83 flip-flops fewer than on top-r6,
because station 3's final score queue now has two entries (design review,
finding Q1), an RTL change after the freeze. With an odd number removed,
the chain no longer inverts.

Engine budgets
--------------

Inside the block, each engine is timed against port budgets that count
from the mean clock arrival at its registers (379.7 ps for ``clk`` and
300.3 ps for ``ring_clk`` at SS, 210.7 ps and 169.0 ps at FF, engine-r7,
``make handoff``). Every engine port is registered on both sides. The
derivations take SS figures of RVT cells (flip-flop clock to output 80 ps,
setup 41 ps, a BUFx4 65 ps into 12 fF and 90 ps into 23 fF), M4 and M5
wires of about 20 ohm/um and 0.18 fF/um, and 5% for OCV, rounded up to the
next 50 ps. A ``clk`` port register may lie 30 ps from the mean arrival
and a ``ring_clk`` port register 200 ps. The larger ring allowance is
needed because the top's ``ring_clk`` tree reaches the engines later
along the ring, up to 129.5 ps after the top's mean at SS on top-r10
(``make clock_report``). The engine's constraints give the same
derivation in their header. In scan shift every group has 2,500 ps in and
out, the top's 2.0 ns and up to 0.5 ns of repeated wire across the block.
Every input takes 30 ps and every output 0 ps as its least delay.

The slack columns are the worst of the eight engines in flat timing with
the routed netlists and parasitics of both levels (``make budget_slack``,
top-r10 with engine-r7, functional mode). No group has negative slack in
either mode at SS or FF. In scan shift the least hold slack of any group
is 14.7 ps (exit message, SS) and the least setup slack 5,883.0 ps (reset
and scan, SS).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Budget, functional
     - Derivation (ps)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Dispatch
     - ``disp_*`` in
     - 200 ps in
     - 80 register + 65 BUFx4 on 60 um + 7 wire + 30 skew + 8 OCV = 190
     - +442.0
     - +130.0
     - +731.9
     - +32.2
   * - Exit result
     - ``exit_result_*`` in
     - 200 ps in
     - as dispatch
     - +463.6
     - +139.3
     - +738.9
     - +39.2
   * - Reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in[0]`` in
     - 200 ps in
     - as dispatch
     - +167.2
     - +231.2
     - +596.5
     - +93.9
   * - Credit
     - ``credit_*``, ``idle`` out
     - 100 ps out
     - 7 wire + 41 setup + 30 skew + 2 OCV = 80
     - +417.1
     - +102.4
     - +690.3
     - +70.1
   * - Exit message
     - ``exit_valid``, ``exit_buf``, ``exit_score``, ``exit_id``,
       ``exit_tag`` out
     - 100 ps out
     - as credit
     - +347.6
     - +14.7
     - +634.8
     - +15.5
   * - Scan out
     - ``scan_out[0]`` out
     - 100 ps out
     - as credit
     - untimed
     - untimed
     - untimed
     - untimed
   * - Hand-off
     - ``hand_*`` out
     - 250 ps out
     - 7 wire + 90 repeater on 130 um M5 + 28 wire + 41 setup + 30 skew +
       8 OCV = 204
     - +62.9
     - +101.9
     - +517.7
     - +46.8
   * - Ring in
     - ``ring_in_*``, ``scan_in[1]`` in
     - 600 ps in
     - 80 register + 240 for three repeaters + 50 wire + 200 skew + 19 OCV
       = 589, over the longest hop of about 290 um
     - +3,841.3
     - +180.7
     - +4,418.1
     - +60.2
   * - Ring out
     - ``ring_out_*``, ``scan_out[1]`` out
     - 550 ps out
     - 240 repeaters + 50 wire + 41 setup + 200 skew + 17 OCV = 548
     - +3,841.3
     - +180.7
     - +4,418.1
     - +75.3

The two ring groups share their worst setup path, from one engine's ring
output register to the next engine's ring input register. The hand-off
group has the least setup slack at SS (+62.9 ps, into station 1's
dispatch register), and the exit message the least hold slack (+14.7 ps
at SS). ``scan_out[0]`` carries no timing path in the functional mode,
because the top gates it with ``scan_en``. In scan shift it reaches
+7,050.5 ps of setup and +124.2 ps of hold slack (hold at FF).

Estimates and open items
------------------------

- The SRAMs' Liberty views are typical only and carry a 10% derate. Every
  figure of a path through an SRAM, the power and the IR-drop figures are
  estimates. No port path of the engine passes an SRAM, so the Liberty
  views' arcs do not rest on them (``make handoff``).
- The kit draws no layout for the SRAMs: their cells are empty in both
  GDS files. You must merge the SRAMs' own layouts before your DRC and
  LVS.
- The south-to-list latency of 308 cycles counts the SRAMs' read cycle as
  the project's SRAM model gives it.
- No sign-off run of engine-r7 and top-r10 is quoted on this page. The IR
  check and power figures under Power are those of top-r6.
