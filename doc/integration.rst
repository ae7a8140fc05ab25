Powassan-ESC integration notes
==============================

Powassan-ESC (level ``powassan_esc``) is a hard block of 440.208 x 578.880 um
in ASAP7 that scores search documents against a tree ensemble at 1.0 GHz.
You place twelve of them on the chip. Each one holds eight copies of the
hardened engine (level ``esc_engine``) in four mirrored pairs around a
spine, and 56 SRAMs. This page gives what you need to place, power, clock,
reset, load and test the block. The figures come from the layouts of runs
engine-r4 and top-r6 (the top after its hold ECO) unless another run or a
make rule is named. The design is not signed off, because the top's drc
check fails on three rules drawn by the power grids, as the Sign-off
section of the README says.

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
output slacks are tighter by up to 15.7 ps (setup) and 19.4 ps (hold) in
the engine and 36.1 ps and 52.8 ps in the top at SS.

The engine's timing views hold the functional and the scan arcs. The top's
are timed in scan shift, which leaves every port timed, so they also hold
the scan arcs. A model of top-r6 written at SS under the functional
constraints, compared once by hand, had the same functional arcs.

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

All of these passed on engine-r4 and top-r6. ``make handoff_bad_input``
shows each check failing on an input made for it (a pin moved by 50 nm, a
pin on the far edge, an input delay 1 ps off, an SDC that sources the
sign-off installation, the fast Liberty labelled as the slow one, and an
unmeetable setup uncertainty for the budget report).

Outline and pins
----------------

The outline is 440.208 x 578.880 um (254,828 um2), 1.315 times as tall as
it is wide. Its signal pins lie on M5 on the south and north edges, within
80 um of the spine at x = 220.104 um. The documents, the ring input, both
clocks, both resets, ``scan_en`` and the scan chains of pairs 0 and 1 use
the south edge. Results, the ring output and the scan chains of pairs 2
and 3 use the north edge. The spine's two chains enter south and leave
north. The pin placer interleaves the buses, so each row below gives the
span from the first to the last pin of a port (``make handoff_pins``).

.. list-table:: South edge (205 pins)
   :header-rows: 1

   * - Port
     - Pins
     - x (um)
   * - ``scan_out`` (chains 0 to 7)
     - 8
     - 140.076 to 238.380
   * - ``ring_in_valid``, ``ring_in_data``
     - 33
     - 198.828 to 203.532
   * - ``scan_in`` (chains 0 to 7, 16, 17)
     - 10
     - 199.212 to 240.396
   * - ``ring_rst_n``
     - 1
     - 200.844
   * - ``south_data``, ``south_id``
     - 144
     - 210.252 to 236.844
   * - ``ring_clk``
     - 1
     - 216.012
   * - ``scan_en``, ``clk``, ``rst_n``
     - 3
     - 218.892 to 220.428
   * - ``south_ready``, ``south_valid``, ``south_first``, ``south_tag``,
       ``south_last``
     - 5
     - 221.772 to 227.916

.. list-table:: North edge (101 pins)
   :header-rows: 1

   * - Port
     - Pins
     - x (um)
   * - ``scan_out`` (chains 8 to 17)
     - 10
     - 151.212 to 237.996
   * - ``north_data``
     - 48
     - 152.364 to 279.276
   * - ``scan_in`` (chains 8 to 15)
     - 8
     - 199.788 to 240.396
   * - ``ring_out_data``, ``ring_out_valid``
     - 33
     - 236.076 to 247.788
   * - ``north_ready``, ``north_valid``
     - 2
     - 279.372 to 279.468

Each pin is a 0.024 x 0.084 um shape at the edge. The pin order follows
the placer, not a fixed order, so take it from the abstract of the final
run. The west and east edges hold no signal pins.

Inside the block, the engine's 482 signal pins lie on M4 on its spine edge
and on no other edge, as ``make handoff_pins`` checks. In the engine's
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
routing must go around it.

Power
-----

The mesh is drawn on M8 (horizontal) and M9 (vertical), with straps 2.0 um
wide every 10 um on each net, the two nets alternating every 5 um. The M9
straps of VDD are centred on x = 5 + 10k um and those of VSS on
x = 10 + 10k um, and they run from y = 4 to 576 um. Via stacks join the
mesh to the engines' M5 straps (0.216 um every 2.7 um on each net, the
engine's supply pins) and to the spine's M5 straps.

The IR analysis feeds the mesh on M9 at one point a rail every 50 um: 108
VDD points at x = 5 + 50i, y = 25 + 50j um and 99 VSS points at
x = 30 + 50i, y = 50 + 50j um. Your grid must reach the M9 straps at least
at these points. The 3% static drop of each rail is shared as 2.5% for the
top's mesh and 0.5% inside the engine. With ideal sources at the feed
points, ``make ir_split`` reads 0.17% (VDD) and 0.16% (VSS) inside the
engine, 1.6% and 2.2% on the spine, and at most 1.23% in all at an engine.
The sign-off run of top-r6 read 0.66% in its IR check and 291.3 mW in
its power check. These figures rest on the SRAMs' assumed power (2.5 mW for each
64x256 and 0.4 mW for each 64x28 at full rate) and are estimates. The drop
of your own grid up to the feed points comes on top of them, so it must be
budgeted against the chip's own limit.

Note that the abstract does not give the M9 straps as pins. The top's
supply pins in the LEF and the GDS are the short ends of the M1, M2, M6 and
M8 straps at the west and east edges, and M9 is obstructed. Until the
top's grid marks its M9 straps as pins, you must take the strap positions
above from this page or from the top's DEF.

Clocks
------

``clk`` runs at 1.0 GHz in the functional mode and ``ring_clk`` at
200 MHz, asynchronous to it. Both run at 100 MHz in scan shift. The setup
uncertainty is 30 ps and the hold uncertainty 10 ps. Each clock has one
tree inside the block, and its registers are clocked well after the edge
at the pin. The mean arrivals over the top's own registers, which ``make
handoff`` measures on the layout, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 671.8 ps
     - 481.1 ps
     - 370.8 ps
   * - ``ring_clk``
     - 566.6 ps
     - 393.6 ps
     - 295.0 ps

Every port is registered inside the block, and its budget counts from the
arrival of its clock at the block's registers. Balance your clock tree so
that the registers that drive and take these ports are clocked that
arrival after the edge at the block's clock pin. The budgets then hold as
written. The hand-off SDCs and the Liberty views carry the arrival as
numbers. For example, at SS the SDC's maximum input delay on ``south_data``
is 500 + 723.4 = 1,223.4 ps after the edge at ``clk`` (723.4 ps being the
late arrival at the reference register), and the Liberty view asks the
south inputs to be held up to 650.9 ps after that edge.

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

Flat timing across both levels, with the engines' routed netlists and
parasitics (``make flat_timing_all``), gives a worst setup slack of
+51.1 ps at SS in the functional mode and a worst hold slack of +12.8 ps at
SS in scan shift and +16.4 ps at FF. Paths through the engines' SRAMs rest
on their typical-only views and are estimates.

Resets
------

Both resets are asynchronous at the pins and active low, and each is
synchronized by two stages in its own domain in the south band. The top
bounds them with 500 ps from the pin and times no hold on them.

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
top's Liberty view gives ``ring_out`` at most 1,374.6 ps after the edge at
``ring_clk`` and asks ``ring_in`` to be valid at most 227.2 ps after it
(the worst entries of its tables), so with the 30 ps uncertainty about
3.8 ns remain for the wire and for the skew of ``ring_clk`` between the two
scorers. For hold, the earliest ``ring_out`` change at FF is 422.6 ps after
the edge and ``ring_in`` must be held up to 266.3 ps after it.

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
clocks at 100 MHz. ``make scan_sim_top`` shifted all 18 chains of top-r6
with engine-r4 for 12,424 cycles with every bit compared.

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
     - 4,853
     - inverting
     - in south, out north
   * - 17 (the spine's ring chain)
     - ``ring_clk``
     - 116
     - non-inverting
     - in south, out north

Chain 2k and 2k+1 belong to engine k, in the order P0W, P0E, P1W, P1E,
P2W, P2E, P3W, P3E. The longest chain takes 6,068 shift cycles, or
60.7 us at 100 MHz.

Engine budgets
--------------

Inside the block, each engine is timed against port budgets that count
from the mean clock arrival at its registers (353.1 ps for ``clk`` and
313.9 ps for ``ring_clk`` at SS, 195.3 ps and 179.2 ps at FF, ``make
handoff``). Every engine port is registered on both sides. The derivations
take SS figures of RVT cells (flip-flop clock to output 80 ps, setup 41 ps,
a BUFx4 65 ps into 12 fF and 90 ps into 23 fF), M4 and M5 wires of about
20 ohm/um and 0.18 fF/um, 30 ps for a port register's distance from the
mean arrival and 5% for OCV, rounded up to the next 50 ps. In scan shift
every group has 2,500 ps in and out, the top's 2.0 ns and up to 0.5 ns of
repeated wire across the block. Every input takes 30 ps and every output
0 ps as its least delay.

The slack columns are the worst of the eight engines in flat timing with
the routed netlists and parasitics of both levels (``make budget_slack``,
top-r6 with engine-r4, functional mode). No group has negative slack in
either mode. In scan shift the least hold slack of any group is 26.8 ps
(dispatch, FF) and the least setup slack 5,909.9 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Budget, functional
     - Derivation
     - SS setup
     - SS hold
     - FF hold
   * - Dispatch
     - ``disp_*`` in
     - 200 ps in
     - 80 register + 65 BUFx4 on 60 um + 7 wire + 30 skew + 8 OCV = 190
     - +461.8
     - +106.3
     - +26.8
   * - Exit result
     - ``exit_result_*`` in
     - 200 ps in
     - as dispatch
     - +481.3
     - +113.3
     - +40.9
   * - Reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in[0]`` in
     - 200 ps in
     - as dispatch
     - +212.5
     - +150.8
     - +52.8
   * - Credit
     - ``credit_*``, ``idle`` out
     - 100 ps out
     - 7 wire + 41 setup + 30 skew + 2 OCV = 80
     - +343.8
     - +109.9
     - +69.4
   * - Exit message
     - ``exit_valid``, ``exit_buf``, ``exit_score``, ``exit_id``,
       ``exit_tag`` out
     - 100 ps out
     - as credit
     - +316.0
     - +106.7
     - +49.9
   * - Scan out
     - ``scan_out[0]`` out
     - 100 ps out
     - as credit
     - untimed
     - untimed
     - untimed
   * - Hand-off
     - ``hand_*`` out
     - 250 ps out
     - 7 wire + 90 repeater on 130 um M5 + 28 wire + 41 setup + 30 skew +
       8 OCV = 204
     - +157.1
     - +100.6
     - +47.5
   * - Ring in
     - ``ring_in_*``, ``scan_in[1]`` in
     - 450 ps in
     - 80 register + 240 for three repeaters + 50 wire + 30 skew + 19 OCV =
       419, over the longest hop of about 290 um
     - +3,801.7
     - +152.4
     - +62.8
   * - Ring out
     - ``ring_out_*``, ``scan_out[1]`` out
     - 400 ps out
     - 240 repeaters + 50 wire + 41 setup + 30 skew + 17 OCV = 378
     - +3,801.7
     - +150.9
     - +65.9

The two ring groups share their worst setup path, from one engine's ring
output register to the next engine's ring input register.
``scan_out[0]`` carries no timing path in the functional mode, because the
top gates it with ``scan_en``. In scan shift it reaches +7,141.5 ps of
setup and +138.9 ps of hold slack.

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
- The top's supply pins do not include its M9 straps (see Power).
- The top's drc check fails on three rules of the power grids (M4.W.3,
  M6.W.2 and V7.M7.EN.1), listed in the pending list with their causes.
- The port registers lie up to 36.6 ps (engine) and 32.1 ps (top) from
  their clock's mean arrival at SS, above the 30 ps that the budgets set
  aside, and the top's ``ring_clk`` port registers up to 67.6 ps
  (``make clock_report``). Every port path meets timing.
