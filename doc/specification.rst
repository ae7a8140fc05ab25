Powassan-ESC specification
==========================

Powassan-ESC is the early-exit tree-ensemble scorer of a search-ranking
accelerator, which carries 12 of them. It evaluates a model of 256 oblivious
trees of depth 6, held as four blocks of 64, and keeps the 32 best documents
of each query. After each of the first three blocks it drops a document whose
score can no longer reach its query's list. The block is built in ASAP7 at
1.0 GHz at the SS corner (0.63 V, 100 C) as eight copies of one hardened
engine, placed as four mirrored pairs beside a central spine. The ports, the
ring frames and the outcome of colliding requests are in the interface
document. This page gives the pipeline behind them.

Data flow
---------

A document enters at the south edge as four 128-bit beats. The spine sends it
to a free lane of pair 0, whose two engines both hold block 0 (trees 0 to
63). After 64 trees the engine returns the lane's score to the pair's
station, which runs the exit test for block 0. A survivor streams its four
beats out of the engine, up the spine, to a free lane of pair 1, and so on.
Pair 3 returns final scores, which enter the query's list in the north band.
When a query is closed and none of its documents is in flight, its list
streams out on the north edge, best first.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``esc_engine``
     - partition, 8 copies
     - Lanes, shared tree pointer, node and leaf SRAMs, exit buffers, ring
       node
   * - ``esc_lane``
     - in the engine
     - 512-bit feature buffer, six feature selects and compares, leaf select,
       24-bit accumulator
   * - ``esc_engine_ring``
     - in the engine
     - Ring node, row assembly and the hand-off of rows to the core
   * - ``esc_spine_south``
     - top
     - Input stage, reset synchronizers, south ring node, BOUND hand-off,
       credit pool of pair 0, in-flight increments
   * - ``esc_station``
     - top, 4 copies
     - Dispatch register, credit forwarding, exit test (stations 0 to 2),
       credit pool of the next pair, spine registers
   * - ``esc_topk``
     - top
     - Two 32-entry lists, thresholds, query states, in-flight counts,
       drained status
   * - ``esc_spine_north``
     - top
     - Result streamer, north ring node, load enable, the output register of
       everything that travels south from the list
   * - ``esc_sram_64x28``, ``esc_sram_64x256``, ``esc_clock_gate``,
       ``esc_sync``
     - both
     - Wrappers for the SRAM macros, the clock-gate cell and synchronizers

Engine
------

Each engine has ``LANES`` lanes (5), one tree pointer, three node SRAMs
(``fakeram7_64x28``) and four leaf SRAMs (``fakeram7_64x256``). A row of
each SRAM holds one tree: a node row holds two levels (a 6-bit feature index
and an 8-bit threshold each), and the four leaf rows together hold the tree's
64 leaves of 16 bits.

The tree pointer counts 0 to 63 every cycle and wraps. In each cycle every
selecting lane applies the pointer's tree to its own document. A lane can
start at any pointer value and is done after exactly 64 trees, because the
score is a sum. The node SRAMs are read two cycles ahead of the select and
the leaf SRAMs one cycle ahead, and both outputs are registered before they
fan out to the lanes.

In a select cycle a lane picks, for each level, one of its 64 features by the
level's index, compares it with the threshold, and registers the six results
as the leaf index. In the next cycle it picks its 16-bit leaf from the
registered 1,024-bit row, and in the cycle after that it adds the leaf to its
24-bit accumulator, which starts at the document's incoming score.

Engine cycle table
~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which a document's beat 0 is in the engine's dispatch
input register. Beats arrive back to back in the table; gaps delay every
later step by the same amount.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Beat k in the dispatch input register, written to the lane at the
       end of the cycle
     - k = 0 to 3
   * - Tree selects
     - 4 to 67
   * - Exit buffer reserved and credit decided
     - 59
   * - Credit in the engine's credit output register
     - 60
   * - Features, ID and tag copied to the exit buffer (end of cycle)
     - 67
   * - Next document's beat 0 in the dispatch input register, earliest
     - 67
   * - Last leaf index registered, last leaf registered
     - 68, 69
   * - Final score in the accumulator
     - 70
   * - Score in the engine's exit output register
     - 71
   * - Score in station b's exit input register
     - 72
   * - Exit test registered in station b
     - 73
   * - Result in the engine's exit result input register
     - 74
   * - Beat 0 in the engine's hand-off output register
     - 75
   * - Beat 0 in station b+1's dispatch register
     - 76
   * - Beat 0 in the next engine's dispatch input register (its cycle 0)
     - 77

The new document's beat 0 can be written at the end of cycle 67, in the same
edge that copies the old features to the exit buffer, so a lane's shortest
loop is 67 cycles. Under sustained load in which the documents run all four
blocks, the lanes settle at 68 cycles: at station 2 a credit from pair 3
arrives one cycle before the survivor from pair 2, so pair 3's loop from
credit to beat 0 takes 9 cycles, and the lanes of pairs 0 to 2 wait for an
exit buffer. A pair of 2 x 5 lanes then takes one document every
68 / 10 = 6.8 cycles into pair 0, against the requirement of 8.5.

``LANES`` is 5 because the first synthesis gave 22,469 cells an engine at five
lanes and 19,323 at four, and five is nearer the plan's 27,000. Three lanes
would take one document every 67 / 6 = 11.2 cycles and are never used.

Early credit
~~~~~~~~~~~~

A lane returns its credit 8 cycles before its last select, so that its next
document's beat 0 reaches the dispatch input register in cycle 67 and not
before. The credit loop is exactly 8 cycles at every pair:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Pairs 1 to 3
     - Pair 0
   * - 59
     - lane decides, reserves an exit buffer
     - lane decides, reserves an exit buffer
   * - 60
     - engine credit output register
     - engine credit output register
   * - 61
     - station k credit input register
     - station 0 credit input register
   * - 62
     - station k credit forward register, seen by station k-1, which pops
       it for a waiting survivor
     - station 0 credit forward register, seen by the south band
   * - 63
     - station k-1 exit result register
     - south band credit delay, stage 1
   * - 64
     - engine of pair k-1, exit result input register
     - south band credit delay, stage 2
   * - 65
     - engine of pair k-1, hand-off output register (beat 0)
     - south band credit delay, stage 3; the head document pops at the end
       of the cycle
   * - 66
     - station k dispatch register
     - station 0 dispatch register
   * - 67
     - engine of pair k, dispatch input register
     - engine of pair 0, dispatch input register

The south band delays pair 0's credits by three registers so that the shorter
path from the input stage takes as long as the path through the previous
pair. Contention (no waiting survivor, no free exit buffer, a busy tag) only
lengthens the loop. A beat written to a lane that is still selecting is a
design error, and the engine's RTL asserts against it.

A lane sends its credit only after it has reserved an exit buffer, so a lane
that has been promised a document is always free when the beat arrives. With
no buffer free in cycle 59 the lane keeps trying. Its credit then leaves in
the cycle it reserves a buffer, and its features and score stay in the lane
until they are copied. An idle lane that holds no document sends its credit
without a reservation. One credit leaves an engine per cycle, and a
selecting lane takes precedence over an idle one.

Exit buffers
~~~~~~~~~~~~

An exit buffer holds a finished document's 512 feature bits, ID, tag and
score from its copy until its exit test has been answered and, for a
survivor, its four beats have left. Without contention it is held from its
reservation in cycle 59 until its last beat leaves the hand-off output
register in cycle 78, which is 20 cycles. An engine finishes one document
every 68 / 5 = 13.6 cycles under sustained load, so 20 / 13.6 = 1.5 buffers
are busy on average, and two buffers (``EXITS`` = 2) leave a margin of
2 x 13.6 - 20 = 7.2 cycles a buffer for waits on the next pair. A survivor that finds no credit
for the next pair waits in its buffer, and the lanes of that engine then wait
for a buffer in turn. This is the back-pressure that reaches the south edge.

Exit buffers send their exit messages one a cycle, the lower index first.
Without contention the two engines of a pair send theirs at least four cycles
apart, because their documents' beats share the dispatch bus. With late
reservations they can coincide, so each station tests both engines in the
same cycle.

Stations and the exit test
--------------------------

Station b sits in the spine at pair b's mid-height. Its dispatch register
drives a shared 128-bit beat bus to both engines of pair b, with a separate
valid for each engine. For station 0 it is fed from the south band, and for
stations 1 to 3 from the hand-off outputs of the previous pair's engines.

Station b (b = 0 to 2) tests each score from pair b. With the query's list
full (32 entries), it drops the document when
``score + BOUND[b] < threshold``, in 25 signed bits, where threshold is the
32nd score of the list. The station computes ``threshold - BOUND[b]`` in
every cycle and registers it beside the threshold, so the test itself is one
compare. A tie is kept, because the list ranks equal scores by
ID. A dropped document frees its exit buffer at once and sends a decrement
for its tag to the list. A survivor takes a credit from the pool of pair b+1
that station b keeps; if the pool is empty it waits in a queue of at most
four. Station b grants at most one survivor every four cycles, so that the
four-beat streams never overlap on station b+1's dispatch register. A result
for an engine that is freed by a drop in the same cycle as a grant for that
engine goes first, and the grant waits one cycle.

Station 3 tests nothing. It frees the buffer at once and passes the final
score, ID and tag to the list through a two-entry queue, since both engines
of pair 3 can finish in one cycle. Two entries are enough, because pair 3's
exit messages reach the queue at most two in any four cycles and one leaves
in every cycle (design review, finding Q1).

Thresholds, list states, the tag-free pulse, load enable and the drained
status leave the north band through an output register next to the spine and
travel south through one register at stations 2, 1 and 0. Final scores from
station 3 pass its queue and then an input register beside the list, so the
compare and shift starts from a register. Increments, the input stage's empty status, drops, BOUND writes and the
engines' idle status travel north through one register at each station. The
threshold that a station uses can therefore be a few cycles old. Thresholds
only rise within a query, so an old one drops fewer documents, never a
document that the current one would keep.

Lists (esc_topk)
----------------

Each tag has a list of 32 entries (score, ID), ordered best first, a state
and an in-flight count. A final score enters the list's compare and shift in
one cycle: every entry is compared with the new one in parallel, the worse
entries shift down by one and the new one is written in its place. A new
entry equal in score and ID to an existing one goes behind it. The 33rd
entry is lost.

.. list-table:: Query states
   :header-rows: 1

   * - State
     - Left when
   * - open
     - The increment of a document with ``south_last`` arrives: closing.
   * - closing
     - The tag's in-flight count is zero: waiting to stream.
   * - waiting to stream
     - The streamer takes the list: streaming.
   * - streaming
     - The last record is taken on the north edge. The list is emptied, its
       threshold is cleared and one tag-free pulse is sent south: open.

The in-flight count of a tag rises by the increments from the south band and
falls by the drops from stations 0 to 2 and by each final score that enters
the list. A document takes 75 cycles or more to reach its first exit test
and its increment takes 6 cycles to reach the list, so a count never goes
below zero. The south band marks a tag busy when it dispatches a first beat
with ``south_last`` high, and only the tag-free pulse or a core reset clears
it. A pulse therefore always belongs to the busy period that it ends.

The block is drained when load enable has been set in the list's clock
domain for at least 16 cycles, the input stage's empty status as it arrives
from the south band is set, every engine is idle and both counts are zero.
The empty status and the increments travel north together through the same
registers, and an increment that arrives in a cycle holds drained low in that
cycle, because the count has not taken it yet. When the list sees the input
stage empty, every document that had left it has therefore been counted.
Load enable reaches the south band 4 cycles after the list's clock domain
sets it, and the empty status takes about 5 cycles to come back, so after 16
cycles the empty status that the list reads was sent while load enable was
already holding new documents back.

Input stage (esc_spine_south)
-----------------------------

The input stage is a two-entry FIFO of beats with ``south_ready`` registered:
it is high in a cycle only when the FIFO will have room at its end. A first
beat at the head waits until its tag is free and the pool of pair 0 holds a
credit. It then pops into station 0's dispatch register with the credit's
engine and lane, and its increment (tag, last) leaves for the list in the
same cycle. Beats 1 to 3 follow as they arrive, one a cycle, so a source that
keeps ``south_valid`` high gets all four beats into pair 0 back to back.

.. list-table:: South cycle table
   :header-rows: 1

   * - Step
     - Cycle
   * - Beat 0 taken at the south port (end of cycle)
     - 0
   * - Beat 0 at the FIFO head
     - 1
   * - Beat 0 in station 0's dispatch register
     - 2
   * - Beat 0 in pair 0's dispatch input register
     - 3

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - Latency
     - Requirement
     - This design
   * - A final score entering the list to pair 0's exit test using the new
       threshold
     - 7 cycles
     - 6: compare and shift 1, the list's output register 1, stations 2, 1
       and 0 one each, the test 1
   * - Exit test registered to the survivor's first beat in the next pair's
       input register
     - 5 cycles
     - 4 (cycles 73 to 77)
   * - South port to the query's list, all four blocks, no contention
     - 325 cycles
     - 3 to pair 0, 3 x 77 to pair 3, 71 to pair 3's exit output register,
       3 to the list's compare and shift: 308

No budget has more than 17 cycles to spare, and a stage added to the engine
or a station adds to all three.

Register ring
-------------

The ring is a chain of ten nodes on ``ring_clk``: the south node, the eight
engines in the order P0W, P0E, P1W, P1E, P2W, P2E, P3W, P3E, and the north
node. Each node registers the word and passes it on. The frames are in the
interface document.

The north node holds load enable. Its value crosses into ``clk`` in the north
band through a two-stage synchronizer that a core reset sets, so no document
is taken after a core reset until the ring's value has arrived. The south
node keeps a copy of load enable that follows the same SET_LOAD and
CLEAR_LOAD words, and a two-stage synchronized copy of the drained status
from the core. It stamps each write frame as accepted or rejected before any
engine sees it, so both engines of a pair always take the same decision.

An engine's ring node assembles a whole row in ring-domain registers and
hands it to the core by a four-phase handshake. The ring side raises a
request when the row is complete. The core synchronizes it in two stages,
writes the row in the next cycle and raises its acknowledge, which the ring
side synchronizes in two stages before it drops the request. The core then
drops the acknowledge, and the hand-off is at rest once the ring side has
seen that. The whole exchange takes at most 5 ring cycles after the request
rises, while the core writes the row within 4 ``clk`` cycles (4 ns). The row
registers do not change until the next row of that pair is assembled, and
the spacing rule of 6 ring cycles (30 ns) holds that off until the hand-off is
at rest. The spacing rule is checked by counting ring cycles, not by the
acknowledge, so both engines of a pair drop the same frames.

A ring reset drops the request, and the core's acknowledge and write follow
the synchronized request alone, so the ring reset brings both sides to a
known state. A ring reset can therefore start no write, and a row whose
request the core has seen is written whole. A core reset neither stops nor
repeats a write. The two engines of a pair see a row's request one ring cycle
apart, but the request stays raised for the same number of ring cycles in
both, so both write the row or neither does, whenever a core reset falls.

BOUND frames reach the core in the same way through
the south node, and then travel north as a write message that each station
takes for its own block.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Functional
     - Scan shift
   * - ``clk``
     - core clock, south edge
     - 1.0 ns (1.0 GHz grade), 0.909 ns (1.1 GHz grade)
     - 10 ns
   * - ``ring_clk``
     - ring clock, south edge, asynchronous to ``clk``
     - 5.0 ns
     - 10 ns
   * - ``func``, ``shift``
     - modes
     - ``scan_en`` = 0
     - ``scan_en`` = 1

The design comes in two speed grades with the same RTL, function and cycle
counts: the 1.0 GHz grade (levels ``esc_engine`` and ``powassan_esc``) and
the 1.1 GHz grade (levels ``esc_engine_1100`` and ``powassan_esc_1100``),
whose ``clk`` is 0.909 ns at SS, 0.63 V, 100 C. Everything else is the same
in both: the ring clock, scan shift, the uncertainties, the port budgets,
the outlines, the pins and the scan chains. The constraints take the
``clk`` period from the level, as ``CORE_PERIOD`` in ps.

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Every
flip-flop resets synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Each reset input is sampled by a two-stage synchronizer
in its own domain in the south band. The core reset then passes one register
at each station, and each engine and the north band take it from their
station. The engine registers it once more, so an engine of pair k leaves
reset k+3 cycles after the south band.
The ring reset follows the ring: each node registers it and passes it on.
``south_ready`` stays low for 16 cycles after the south band leaves reset,
which covers the deepest reset stage.

The minimum reset lengths are 100 ``clk`` cycles for ``rst_n`` and 4
``ring_clk`` cycles for ``ring_rst_n``. Four ring cycles cover the two
synchronizer stages and every request and acknowledge that a ring reset must
settle. The ring reset then reaches the north node through ten nodes, 12 ring
cycles (60 ns) after ``ring_rst_n`` falls. A core reset of 100 cycles that
starts no earlier outlasts that, so the core's copy of load enable, which the
core reset sets, is next taken from a north node that the ring reset has
already set.

The two clocks have no fixed ratio. Every synchronizer (``esc_sync``, two
stages), every request and acknowledge of the row, BOUND, load enable and
drained crossings, and every reset stage is counted in the cycles of its own
clock. You can run ``ring_clk`` at 3.1 to 7.5 times the ``clk`` period. The
lower end keeps the core's part of each handshake, at most three ``clk``
cycles from a request edge to the acknowledge edge, inside one ring cycle,
which the four ring cycles of the minimum ring reset count on. The upper end
keeps the minimum core reset longer than the ring reset's way to the north
node, with a ring cycle to spare for the first synchronizer edge
(100 ``clk`` cycles against 13 ring cycles).

The clock phase test (``make bench-phase``) runs the top with ``ring_clk``
at 5.0 ns and the first ring edge at each of 8 phases of a ``clk`` cycle,
and times every row and BOUND hand-off against the ring cycle. Every phase
passes at ratios 3.1, 5, 5.5 and 7.5. The worst margin, the ring cycle less
the core's part of a hand-off, is 0.161 ns at 3.1 (phases 0 and 4), 2.000 ns
at 5, 2.273 ns at 5.5 and 3.000 ns at 7.5. At 3.0 the run at phase 0, where a
ring edge and a ``clk`` edge fall together, takes exactly one ring cycle
(margin 0), so the south node drops BOUND frames sent at the minimum
spacing. The stated range therefore starts at 3.1, not 3. At 2.9 every
phase fails. The simulation models no flip-flop delay or setup time, so the
0.161 ns at 3.1 is the whole margin left for them.

The testbench passes all five of its runs at ratios 3.0, 3.5, 4, 5, 5.5,
6.5, 7.0 and 7.5 (``clk`` at 1.666666 to 0.666667 ns, ``ring_clk`` at
5.0 ns), with the same doc_interval and threshold reach at each, since it
reaches only one or two phases between the clocks at each ratio. The upper
end has room: the runs also pass at 8.5, and the core left reset at the
north node 71 ns after both resets fell at 7.5, against the ring reset's
58.5 ns.

The minimum reset lengths hold at ratios 5 and 5.5 as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Ratio 5 (``clk`` 1.0 ns)
     - Ratio 5.5 (``clk`` 0.909 ns)
   * - Minimum core reset
     - 100 ns
     - 90.9 ns
   * - Ring reset reaches the north node (12 ring cycles)
     - 60 ns
     - 60 ns
   * - Core reset left after that
     - 40 ns
     - 30.9 ns
   * - Core's part of a handshake that a ring reset settles (3 ``clk``
       cycles)
     - 3.0 ns, inside one ring cycle
     - 2.7 ns, inside one ring cycle
   * - Deepest core reset stage (engine of pair 3, 6 ``clk`` cycles)
       against ``south_ready`` low (16 ``clk`` cycles)
     - 6 ns against 16 ns
     - 5.5 ns against 14.5 ns

Both orderings hold at ratio 5.5. The core's pipelines and reset stages are
counted in ``clk`` cycles, so 100 cycles clear them at any ratio. The ring's
synchronizers and nodes are counted in ring cycles, so 4 ring cycles clear
them at any ratio, and the core's part of the handshakes that a ring reset
drops ends within the same ring cycle at both ratios. The core's copy of load
enable is therefore still next taken from a north node that the ring reset
has set. The project's testbench runs use ratios 5 (1.0 GHz grade) and
5.5 (1.1 GHz grade) with ``ring_clk`` at 5.0 ns; the other ratios above were
run with ``make bench-verilator BENCH_PERIOD_NS=...``.

Clock gates are ICGx1 cells behind the ``esc_clock_gate`` wrapper, with the
test enable on ``scan_en``. The wrapper forces the enable while its domain's
reset is asserted, so that gated registers reset too. The feature buffers
(one gate per lane and beat), the exit buffers, the leaf row register and the
ring row registers are gated.

Scan
----

Every flip-flop is scanned, in separate chains for ``clk`` and ``ring_clk``.
Each chain's output is gated with ``scan_en`` at the top, so the scan outputs
are low in the functional mode and carry no timing path there.
Flip-flops are swapped for SDFH cells after the floorplan and stitched by
placement after the first global placement. No chain ends on a
synchronizer's first stage. Shift runs both clocks at 100 MHz. SDFH has only
an inverted output, so each flip-flop inverts, and so does each inverter
that the layout puts on a chain. A chain inverts end to end when the sum of
the two is odd. The scan shift simulation of the final netlists
(``make netsim``) counts each chain and checks its polarity. In the engine
of run engine-r7 and the top of run top-r10 the chains are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Inverters
     - End to end
   * - 0, 2, ..., 14 (each engine's core chain)
     - ``clk``
     - 6,068
     - 58
     - non-inverting
   * - 1, 3, ..., 15 (each engine's ring chain)
     - ``ring_clk``
     - 315
     - 4
     - inverting
   * - 16 (the spine's core chain)
     - ``clk``
     - 4,770
     - 0
     - non-inverting
   * - 17 (the spine's ring chain)
     - ``ring_clk``
     - 116
     - 0
     - non-inverting

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per engine
     - Contents
   * - Node
     - ``fakeram7_64x28``
     - 3
     - Row = tree, two levels of 14 bits each
   * - Leaf
     - ``fakeram7_64x256``
     - 4
     - Row = tree, together 64 leaves of 16 bits

Every SRAM sits behind a wrapper with a model written by the project, because
the kit's views of these macros ship none. The Liberty views are typical
only, so every figure that rests on them is an estimate and carries a 10%
derate. Reads are enabled while any lane of the engine is busy. Writes come
only from the ring, while the block is drained.

Floorplan
---------

The engine is hardened once. The west engine of each pair is its mirror image
(MY) and the east engine is placed R0. All its pins lie on the spine edge on
M4, in one order from south to north that serves both orientations: the
station's register banks, top to bottom, follow the same order, so that the
wires from the spine to either engine cross nothing. The lanes' feature
buffers and selects lie near the spine edge. The four leaf SRAMs stand on the
far side, in two columns whose pin edges face a central channel that holds
the lanes' leaf selects. The node SRAMs sit between the lanes and the tree
pointer. The engine routes M1 to M5, with supply pins on M5.

The top stacks the four pairs south to north along the spine column, with the
stations at each pair's mid-height, the lists and the north ring node in the
north band, and the input stage and reset synchronizers in the south band.
Channels between pairs are at most 12 um. The top routes M1 to M7, crosses
engines only on M6 and M7, and keeps M8 and M9 for power.

The plan's first cut was an engine of 193 x 116 um. Reset from the
synthesized count at five lanes, the engine is 200.016 x 120.96 um (56 rows),
which reads 46.1% utilization after placement with its scan flip-flops, taps
and seven SRAMs (6,488 um2). The south leaf SRAMs are flipped so that all four
face the leaf channel, which is 36.72 um wide. The top is then 440.208 x
578.880 um, 1.315 times as tall as it is wide, with a 40 um spine column,
pairs 131.76 um apart and channels of 10.8 um between them.

The engine's placement check holds its utilization after placement to a
window in each grade. The 1.0 GHz grade keeps the target that fixed the
outline, 46 +/- 1%. The 1.1 GHz engine keeps the same outline, and its
window is 47 +/- 1%:

- Lower end, 46%: the 1.1 GHz netlist cannot take less area than the
  1.0 GHz one from the same RTL. Synthesis at 0.909 ns gave 10,604 um2
  against 10,364 um2 at 1.0 ns (2.3% more), and placement read 47.2%
  against 46.2% (runs engine-f1 and engine-r7).
- Upper end, 48%: global placement spreads the cells to a density of 0.50,
  and the tree, the timing repair and the hold buffers then add about two
  points of the core's area before routing: 46.2% after placement became
  48.4% routed at 1.0 ns, and 47.2% became 49.6% at 0.909 ns, which routed
  with no violation. A placement above 48% would leave the routed engine
  above the placement density.

RTL freeze
----------

The RTL in ``rtl/`` is frozen as of the commit that registered the list's
input and southbound outputs (2b6adaf). The engine outline of 200.016 x
120.96 um reads 46.1% utilization after placement (runs engine-r2 and
engine-r4), and the top outline of 440.208 x 578.880 um follows from it.
After the freeze, an RTL change needs a reason from a sign-off report, a
review or a failing test, and its commit names that reason.

Power
-----

M8 and M9 form the top's mesh, straps of 2.0 um every 10 um on each net,
fed at one point a rail every 50 um on M9. Via stacks join the mesh to the
engines' M5 straps and to the spine's M5 straps, which reach the rails, and
M6 straps run midway between the M8 straps so that they never take a stack's
place. The engine's M5 straps, 0.216 um every 2.7 um on each net, are its
supply pins. The static IR-drop limit of 3% is shared out as 2.5% for the
top and 0.5% inside the engine, because the leaf SRAMs draw about
1.6 W/mm2 and the top's mesh takes most of the drop. IR analysis takes
2.5 mW for each 64x256 and 0.4 mW for each 64x28 SRAM at full rate on the
1.0 GHz clock, and 2.75 and 0.44 mW on the 1.1 GHz clock, since the SRAMs
draw in proportion to the clock.
``make ir_split`` solves both grids and adds the shares at each engine; on
runs engine-r4 and top-r6 it reads 0.17% on VDD and 0.16% on VSS inside
the engine, 1.6% and 2.2% on the spine, and at most 1.23% in all at an
engine (estimates).
