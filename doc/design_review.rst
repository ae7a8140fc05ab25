Design review
=============

The plan was reviewed twice before the RTL was written, each time by
reviewers who had no part in it and who had only the requirements and the
plan. Each row below is a case that was worked through the plan as first
written and failed. The specification carries the fix. The last column names
the testbench run (its plusargs) or the layout run that covers the case;
"planned" marks a check that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane that returns its credit only when it is free leaves 4 to 9
       cycles idle per document, so a pair takes one document every 8.9 to
       9.6 cycles. Returned early without a reservation, a credit can bring a
       beat to a lane that still holds a document while both exit buffers
       are full, and the document is lost.
     - serious
     - The lane reserves an exit buffer and returns its credit 8 cycles
       before its last select. Two exit buffers, derived from their
       occupancy (specification, Exit buffers).
     - ``+test=workload,random,tags,exits`` (phases workload and exits)
   * - R2
     - A tag held only while its list streams lets a new query with the same
       tag in while the old one is closing, and its documents enter the old
       list.
     - serious
     - A tag is busy from its last document until the list's tag-free pulse.
     - ``+test=workload,random,tags,exits`` (phase tags)
   * - R3
     - Choosing the lane count nearest 27,000 cells can pick three lanes,
       which gives 11.3 cycles a document.
     - serious
     - LANES is 4 or 5 only.
     - First synthesis counts in runs/; ``+test=workload,random,tags,exits``
   * - R4
     - Memories written while documents are in flight score a document with
       a mix of old and new blocks. A load enable cleared in the spine can
       reach the core while the last write is still on the ring, so one
       engine of a pair takes it and the other does not.
     - serious
     - Writes are taken only while drained, checked once at the south node
       for both engines of a pair. Load enable is cleared at the north node.
     - ``+test=ports,load,spacing`` (phase load); ``+test=resets,handoff``
       (phase handoff, which checks that both engines of a pair hold the
       same rows and finds miss M1 below); ``+test=access,minimum,crossings``
       (phase crossings, load enable and drained)
   * - R5
     - Two writes to one pair on consecutive ring words overrun the row held
       for the core.
     - serious
     - Rows are assembled in the ring domain. A write closer than 6 ring
       cycles to the previous one for that pair is dropped by both engines
       and sets their error bits.
     - ``+test=ports,load,spacing`` (phase spacing)
   * - R6
     - A core reset alone opened load enable in mid-load. BOUND reset to 0
       dropped documents that belonged in a list, and a reset value of
       0x7FFFFF wrapped in a 24-bit sum.
     - serious
     - Either reset alone keeps the SRAMs. The core's copy of load enable
       resets to set. BOUND resets to 0x7FFFFF, and the exit test's sum is
       25 bits wide.
     - ``+test=resets,handoff`` (phases resets and handoff);
       ``+test=access,minimum,crossings`` (phases minimum and crossings)
   * - R7
     - Holding a document at the port made ``south_ready`` depend on
       ``south_tag`` in the same cycle, which leaves -30 ps for the path.
     - serious
     - ``south_ready`` is a register output. The first beat waits in the
       input stage while its tag is busy.
     - Timing of the south ports in sign-off; ``+test=ports,load,spacing`` (phase ports)
   * - R8
     - The hand-off was counted to station b+1's dispatch register, one
       cycle short of the next pair's input register.
     - serious
     - Beats go from the engine's output register straight to station
       b+1's dispatch register: 4 cycles from the test.
     - ``+test=random,exits,latency +seed=2`` (phase latency, on RTL); ``make latency_sim_top`` on the final netlists (4 cycles)
   * - R9
     - A mesh fed at one point a rail every 50 um reads about 2.7% at the
       leaf SRAMs' density, above the top's first share of 2%.
     - serious
     - The 3% limit is shared as 2.5% for the top and 0.5% in the engine.
     - ``make ir_split`` on the final layouts (top 1.6% and 2.2%, engine 0.17% and 0.16%); sign-off ir at both levels (planned: its activity run stops on the routed netlists)
   * - m1
     - Registers behind a clock gate whose enable is low in reset see no
       edge and stay unknown.
     - minor
     - The reset forces every gate's enable.
     - ``make bench-four-state``, four-state from power-up;
       ``+test=access,minimum,crossings`` from random register values
       (Verilator) and ``make bench-random-start`` (the simulator);
       ``make reset_sim_top``, ``make reset_bench_sim`` on the final netlists
   * - m2
     - A document taken in the first cycle after reset reached pair 0 before
       its engine had left reset.
     - minor
     - ``south_ready`` stays low for 16 cycles after the south band leaves
       reset.
     - ``+test=resets,handoff``; ``+test=access,minimum,crossings`` (phase
       access, a beat offered in the first cycle after each reset)
   * - m3
     - The first engine outline reads 53 to 56% with realistic cell area and
       scan flops.
     - minor
     - Engine 193 x 116 um, top 426 x 554 um, measured on the placed engine.
     - Floorplan check on the placed engine
   * - m4
     - The plan's text and its cycle table disagreed on the cycles to the
       first exit test.
     - minor
     - Corrected; the specification has one table.
     - None needed
   * - m5
     - After its last document a tag is busy for about 360 cycles, so
       sustained traffic with short queries stalls.
     - minor
     - The throughput figure uses queries of at least 64 documents.
     - ``+test=workload,random,tags,exits``
   * - S1
     - Load enable set between two beats of a document, or while a first
       beat waits on a busy tag, holds ``south_ready`` low for the rest of
       the document. The input stage never empties, drained never rises and
       the loader waits forever.
     - serious
     - Load enable holds ``south_ready`` low only when the next beat would
       be a first beat.
     - ``+test=ports,load,spacing`` (phase load); ``+test=access,minimum,crossings``
       (phase access, a ring reset in the middle of a document)
   * - S2
     - One credit lead in the shared engine master suits either pair 0
       (loop of about 4) or pairs 1 to 3 (about 9). With the longer lead,
       pair 0 writes a new document over one that is still selecting; with
       the shorter one, pairs 1 to 3 idle 5 cycles a document.
     - serious
     - The lead is 8 cycles, and the south band delays pair 0's credits by
       three registers, so the loop is exactly 8 at every pair.
     - ``+test=workload,random,tags,exits``; the engine's assertion on a beat written to
       a selecting lane
   * - S3
     - A document's increment is still travelling to the list when the
       input stage has emptied, so drained reads true with a document in
       pair 0 and the loader's writes are rejected.
     - serious
     - The empty status travels north with the increments through the same
       registers, and drained also needs load enable set for 16 cycles.
     - ``+test=ports,load,spacing`` (phase load); ``+test=access,minimum,crossings``
       (phase crossings, drained)
   * - S4
     - A core reset in the middle of a document restarts the beat count while
       the source, not reset, continues the document, so every later
       document is offset by two beats.
     - serious
     - ``south_first`` marks beat 0. A beat without it is discarded while
       the block expects a first beat.
     - ``+test=resets,handoff`` (phase resets); ``+test=access,minimum,crossings``
       (phases access and minimum)
   * - S5
     - A tag-free status sent as a level is still high when the next one-
       document query on that tag arrives a few cycles later, so two queries
       share one list.
     - serious
     - Tag free is a one-cycle pulse sent when a list has streamed, and only
       it or a core reset clears busy.
     - ``+test=workload,random,tags,exits`` (phase tags)
   * - S6
     - The top's share of 2.5% is below the 2.7% that the plan quotes for a
       mesh fed at one point a rail, and the engine's M5 straps could be
       frozen before the top's drop is known.
     - serious
     - The top's M8 and M9 straps and via stacks are sized for less than
       2.5%, and the top's drop is run before the engine's strap pattern is
       frozen.
     - ``make ir_split`` on top-r6, whose M6 straps were moved off the mesh after it found 4.4%; sign-off ir at the top (planned)
   * - D1
     - Found on the first placed top: the list's input, its threshold into
       station 2 and the scan outputs missed the clock by up to 479 ps with
       the spine kept as modules. A drained status could also rise for one
       cycle when a waiting document's increment reached the list with the
       empty status.
     - serious
     - A register at the list's input (south port to list 308 cycles), a
       register on the list's southbound outputs (list to pair 0's test 6
       cycles, against 7), scan outputs gated with ``scan_en``, and drained
       held low in a cycle with an increment.
     - Top placement runs; ``+test=random,exits,latency +seed=2``; ``+test=ports,load,spacing``
   * - Q1
     - Station 3's final score queue has four entries but can never hold
       more than two, so its third and fourth entries (82 registers and
       their write multiplexers) serve no function. The derivation is in
       Station queue depths below.
     - minor
     - Two entries and a two-bit count at station 3, an RTL change after
       freeze; the queue's overflow assertion now holds it to two.
     - ``make bench-queue-depth`` over the four runs of the testbench and
       twelve runs of the phase ``bursts`` (station 3 at most 2 entries in
       each)

Review of the speed grade
-------------------------

The plan of a 1.1 GHz grade (``clk`` at 0.909 ns at SS, the function, the
outlines and the pins of the 1.0 GHz grade) was reviewed in the same way
before its work started. Release 1.0.2 covers the two findings that must
hold before the grade's testbench is locked (S1 and S2). The others are
covered by the runs of the grade (``runs/speed_grade.rst``) and by its own
release, 1.1, whose ``make signoff`` builds and signs off all four levels.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The testbench counted its crossing sweeps in ``clk`` cycles at a
       ratio of 5. At 0.909 ns the minimum ring reset of 20 ns is 22
       ``clk`` cycles, so ``rst_n`` leads of 20 and 21 cycles (18.2 and
       19.1 ns) were never run, and other sweeps skipped cycles of their
       transfer.
     - serious
     - Every window, count and spacing that spans both clocks is derived
       from the two clock periods, and each sweep prints its range. At
       1.0 ns each sweep runs the rounds that it ran before.
     - The five sign-off runs at 1.0, 0.909 and 1.25 ns (Reset tests
       below); the sign-off bench, coverage and mutants at both levels in
       release 1.0.2
   * - S2
     - The pin placer chose the top's pin order within its regions, so a
       top placed again (at another clock, or after an ECO) would present
       other pins to a chip wired to the released abstract. The ``clk``
       mean arrival and the chain polarity also follow the build.
     - serious
     - Every top pin is placed from the pin table taken from the release
       1.0.1 layout. ``make handoff_check`` holds the abstract to it pin
       by pin, and the integration notes give each build's mean arrival
       and chain polarity.
     - ``make handoff_check`` on top-r11 (306 of 306 pins at their table
       position); ``make handoff_bad_input`` (one pin moved by 96 nm
       fails); run record ``top_pins.rst``. The 1.1 GHz top:
       ``make handoff_check GRADE=1100`` on top-f11, 306 of 306 pins at
       their table position; the integration notes give both grades' mean
       arrivals and chain polarity
   * - S3
     - The drafted 1.1 GHz engine limits kept 2.5 and 0.4 mW per SRAM,
       the 1.0 GHz figures, instead of 2.75 and 0.44 mW.
     - serious
     - The 1.1 GHz limits and the project's IR split use 2.75 and
       0.44 mW.
     - ``make ir_split GRADE=1100`` on engine-f1 and top-f11 (engine
       57.55 mW, at an engine at most 1.39% in all); sign-off ir at both
       1.1 GHz levels in release 1.1
   * - S4
     - CI for the grade could read as replacing the checks that CI runs
       now, and both SDCs fixed the period at 1000 ps.
     - serious
     - CI keeps every check and adds lock, design, bench and the early
       checks of both 1.1 GHz levels. The SDCs take the period from the
       level.
     - ``make ci`` on a clean clone lists the checks of all four levels
       (12 steps); its time is in the README
   * - s1
     - Repeater spacing was named as a lever, but the optimum spacing has
       no period term (about 124 um on M5).
     - minor
     - Dropped. The levers are the paths' own: a register copy for the
       pin, placement, M7 for the longest hops, sizing and SLVT.
     - ``runs/speed_grade.rst``: no repeater was added; the misses were
       port paths, cured by a register copy, port buffers at their pins
       and hold repair that keeps setup
   * - s2
     - RTL changes were allowed only on SRAM read paths, which keep about
       578 ps of slack at 0.909 ns, while the failing paths are in the
       spine.
     - minor
     - RTL changes are allowed on any failing path that keeps every cycle
       count.
     - The locked testbench passes all five runs on the changed south
       band at 1.0 and 0.909 ns; the sign-off's equiv check of each grade
       in release 1.1
   * - s3
     - The 1.0 GHz grade was said to stay as released, yet shared changes
       move it.
     - minor
     - Release 1.1 rebuilds and signs off both grades at one commit, and
       says where the 1.0 GHz figures moved.
     - Release 1.1 at 832ab64: ``make signoff`` in a clean clone built
       and signed off all four levels (SIGNOFF PASS), and ``signoff run
       --release`` passed on each level of that build
       (``runs/release_1_1.rst``); the README gives where the 1.0 GHz
       figures moved
   * - s4
     - The engine's placement check holds utilization to 46 +/- 1%, and
       upsizing at 0.909 ns can exceed it in the fixed outline.
     - minor
     - The 1.1 GHz engine keeps the outline, and its window is derived and
       written down.
     - ``make engine_place_check GRADE=1100`` on engine-f1: 47.2% in the
       window of 47 +/- 1% (specification, Floorplan)

Review of correlation and hand-off
----------------------------------

The plan of release 1.1.1 (parasitics that agree with the sign-off, a
planned ring tree, finer clock tap trims, hand-off SDCs that carry the
flow's reference and a release run that exits 0) was reviewed in the same
way before its work started. It changes no RTL, testbench, model, cycle
count, limit, outline or pin. Release 1.1.1 is signed off by one ``make
signoff`` but not yet judged under the release bars, so the rows below name
the runs and tests that cover each finding so far.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Only the ECO was to move onto parasitics that agree with the
       sign-off. The engine's views, the hand-off SPEF and Liberty, flat
       timing, the clock report and the IR split kept the flow's own
       extraction, so flat timing passed where the sign-off failed a scan
       input by 5.9 ps.
     - serious
     - One extraction, set up as the sign-off's, in one script used by
       every step that times or writes parasitics; the engine's views are
       written again from it; the hand-off check compares the project's
       worst slacks and the engines' clock pin arrivals with the sign-off's
       report within 5 ps. Output ports are judged one way, against a
       project figure more than 5 ps better than the sign-off's, because
       the router's timer counts an output delay from its reference pin
       more pessimistically than the sign-off's timer (up to 95.4 ps).
     - The net-by-net comparison on release 1.1's layouts
       (``runs/extraction.rst``: the shared extraction equals the
       sign-off's SPEF, the router's gave 8.2% more capacitance);
       ``make handoff_agreement`` against the whole sign-off runs of
       top-r24, esc_engine and esc_engine_1100 (62, 36 and 36 items;
       inside the levels within 2.1 ps) and its two bad inputs in
       ``bad_agreement``, inside a level and at the output ports
   * - C2
     - Nothing judged the 50 ps ring target: the clock report held
       ring_clk to the 200 ps allowance, so 191.1 ps passed.
     - serious
     - The clock report judges every ring register of the top and of the
       engines, and each pair of adjacent ring nodes, against 50 ps at SS,
       TT and FF, apart from the allowance.
     - ``make clock_report`` on top-r23 and top-f14 (at most 33.7 ps, 1.1
       GHz FF) and its bad input ``bad_ring`` (``runs/ring_tree.rst``)
   * - C3
     - The clk taps were trimmed in whole BUFx2 stages, which scale with
       the corner while wire delay does not, so a rebuilt top could cross
       30 ps at its port registers.
     - serious
     - The trim also chooses the tap buffer's size, a step of a few ps,
       and is measured at SS and FF; the clock report runs on the new
       parasitics at SS, TT and FF before a top is accepted.
     - ``make clock_report`` on top-r23 and top-f14: 27.3 and 25.8 ps at
       FF, the binding corner (``runs/ring_tree.rst``)
   * - C4
     - Only the two top sign-off runs took turns, so the release-bar runs
       and CI could start beside them, which is how a top's sign-off was
       killed for want of memory.
     - serious
     - ``make signoff``, ``make release`` and ``make ci`` take one lock;
       ``make release`` runs the release bars on the ``make signoff``
       build; each heavy step waits for its recorded peak memory.
     - Release 1.1.1's ``make signoff`` in a clean clone at 57df92c:
       exit 0 after 3 h 14 min, the four sign-off runs in turn at peaks of
       20.0 to 23.3 GB (``runs/release_1_1_1.rst``); ``make release`` is
       still to run in full (README, What is open)
   * - c1
     - The plan blamed one SPEF read into every corner, but the sign-off
       has one RC set for every ASAP7 corner too.
     - minor
     - The cause is looked for in how the extraction is set up.
     - ``runs/extraction.rst``: the via resistances already agreed; the
       extractor itself differed, and OpenROAD's reproduces the
       sign-off's SPEF
   * - c2
     - The plan let a block either carry the flow's reference in its SDC
       or meet the SDC as written, which turns lost common-path credit
       into port margins.
     - minor
     - The SDCs carry the reference as the flow does.
     - ``make handoff_check`` on release 1.1's layouts: 24 of 24 mode,
       corner and level cases give the flow's port slacks, no negative
       slack; its bad input ``bad_sdc_slack``
   * - c3
     - 50 ps about the mean allows 100 ps between adjacent ring nodes.
     - minor
     - Adjacent nodes are held within 50 ps as well, and the hold buffers
       on each hop are counted.
     - ``make clock_report`` (17.4 and 15.9 ps at worst) and ``make
       ring_hops``: hold-repair buffers on the hops 2 to 0 (1.0 GHz) and
       32 to 1 (1.1 GHz)
   * - c4
     - The phase sweep may fail at ratio 3.0 while the README lists 3 to
       7.5 as met.
     - minor
     - If a phase fails at 3.0, the stated range is narrowed to what
       passes.
     - ``make bench-phase``: phase 0 fails at 3.0, every phase passes at
       3.1, 5, 5.5 and 7.5, so the specification states 3.1 to 7.5
       (``runs/clock_phase.rst``)

Station queue depths
--------------------

The station queues were sized at four entries each. The bounds below follow
from the credit and exit rules of the specification (Early credit, Exit
buffers, Stations and the exit test), and ``make bench-queue-depth`` measures
the deepest occupancy that each run reaches. That rule builds a harness around
the testbench that reads the queue counters inside the design, which the
sign-off testbench never does.

Three facts are used throughout:

- Beats reach a pair over one dispatch bus, four to a document, so the last
  beats of two documents for one pair are at least 4 cycles apart. A lane asks
  for an exit buffer a fixed number of cycles after its last beat, so the
  lanes of a pair first ask for buffers at least 4 cycles apart.
- An engine reserves at most one exit buffer a cycle and has two buffers.
- A buffer reserved in cycle r sends its exit message to the station in
  cycle r + 13.

At station 3 every exit is answered at once, so a buffer reserved in cycle r
is free again in cycle r + 16, exactly. Suppose that two reservations of one
engine of pair 3 were less than 4 cycles apart, and take the earliest such
pair, r1 < r2. If both lanes reserved in the cycle they first asked, their
requests would be less than 4 cycles apart, which the first fact rules out.
So the lane of r2 (or of r1) waited, and it reserved a buffer in the cycle
that buffer became free. The other buffer was taken in r1 and had become free
then or had been free with no lane waiting. If both buffers became free in
cycles less than 4 apart, their previous reservations were less than 4 apart,
which contradicts the choice of r1 and r2. If the other buffer had been free
earlier, the waiting lane would have taken it earlier. Every case fails, so
reservations, and with them exit messages, of one engine of pair 3 are at
least 4 cycles apart.

The final score queue therefore receives at most two entries in any 4
cycles, and it sends one to the list in every cycle that starts with an
entry. Its occupancy never exceeds 2, and entries 2 and 3 are never written
with a document. Two sign-off runs reach 2 and none reaches 3.

At stations 0 to 2 a survivor keeps its exit buffer while it waits, so the
survivor queue can never hold more than the four buffers of its pair. A
grant keeps its buffer streaming for 7 cycles, longer than the 3 cycles in
which the grant spacing blocks the next grant, so the queue can hold four
survivors only while the credit pool of the next pair is empty. Three
survivors need both engines of the pair to send exit messages less than 4
cycles apart, which a survivor freed late and a drop freed early can
arrange, because drops and grants free buffers at different delays. No
bound below four follows from the rules alone, and none has been found by
other means. The phase ``bursts``, which no sign-off run includes, sends 30
bursts of 4 to 24 documents after idle gaps, in queries that fill the lists,
so that drops and survivors mix. In the four sign-off runs and in twelve
runs of that phase the deepest occupancy is 2, although survivors wait on an
empty credit pool in hundreds of cycles of most runs. Whether 3 or 4 entries
can be reached at stations 0 to 2 is therefore open, and their depth stays
at four.

The phase ``queues`` drives the survivor queues from the ports alone. It
fills the list of tag 0 with 32 high scores and then sends three rounds of
documents back to back. Survivors go as one tag 1 query of at most 32, so
that every one of them is compared on the north edge, and the other
documents are tag 0 documents that exit block 0, 1 or 2 drops against the
full list. A survivor and then a drop into one engine free both of its exit
buffers in the same cycle, 20 and 16 cycles after reservations 4 cycles
apart, and the two lanes waiting behind them reserve in consecutive cycles.
The rounds reach 2 entries at stations 0 and 1 and 1 entry at station 2.
With entry 1 of the queue given the wrong buffer, the phase fails on the
north edge, because a survivor of the station 1 round is missing from its
list. With entries 2 and 3 given the wrong buffer it passes, because no
round writes them.

No schedule that reaches 3 entries has been found. A cycle model of the four
pairs was checked against the reservation, exit and grant cycles of the RTL
for a burst of 14 survivors. It uses the rules above with the lowest waiting
lane and the lowest free buffer first, a dropped buffer free 3 cycles after
its test, a granted one 7 cycles after its grant, and a lane credited again
67 cycles after its grant. About 200,000 schedules into one idle pair and
12,000 into all four, of 6 to 80 documents with random mixes of survivors,
drops and idle gaps, never exceed 2 entries at any station, and neither do
some 7,000 bursts of the same kinds in the RTL under the queue harness. This
is evidence and not a bound, so the depth stays at four.

One part of a bound does follow. Four entries need the credit pool of pair
b+1 to be empty. In a cycle t with four entries every exit buffer of pair b
holds a waiting survivor, so the survivor granted last, in cycle G, has
finished streaming and t is at least G + 7. From G + 4 on the grant spacing
blocks nothing. If the queue was empty in some cycle after G + 4, the first
of the four survivors was offered in its exit cycle, where no drop of its
own engine can meet it, because an engine sends one exit message a cycle,
so only an empty pool kept it waiting. Otherwise the same head was offered
in every cycle from G + 4 to t, at least four cycles, and a drop of its
engine blocks a grant only in a cycle in which the engine's other buffer
sends its exit message, at most once in any 16 cycles. Some cycle in between
therefore found the pool empty. Whether pair b+1 can keep its pool empty
while pair b fills all four buffers with survivors is the part that no
argument has settled.

The table gives what ``make bench-queue-depth`` printed for the default
runs, and with ``BENCH_RUNS`` set to the twelve runs of the phase
``bursts`` and to ``+test=queues``.

.. list-table:: Deepest queue occupancy
   :header-rows: 1

   * - Run
     - Station 0
     - Station 1
     - Station 2
     - Station 3
     - Cycles waiting on an empty pool (stations 0, 1, 2)
   * - ``+test=workload,random,tags,exits``
     - 2
     - 2
     - 1
     - 2
     - 1631, 1358, 10
   * - ``+test=resets,handoff,queues``
     - 2
     - 2
     - 1
     - 1
     - 494, 303, 0
   * - ``+test=ports,load,spacing``
     - 2
     - 2
     - 1
     - 1
     - 763, 530, 0
   * - ``+test=random,exits,latency +seed=2``
     - 2
     - 2
     - 1
     - 2
     - 1026, 735, 7
   * - ``+test=bursts`` with ``+seed=1`` to 4 and ``+tag_change=100``, 50
       and 15 (12 runs, the deepest of each station over all)
     - 2
     - 2
     - 2
     - 2
     - 1068, 747, 6 (sums)
   * - ``+test=queues``
     - 2
     - 2
     - 1
     - 1
     - 40, 25, 0

The change to station 3 affects only the ``g_release`` branch of the
station: the queue arrays drop to two entries, the count and its decrement
to two bits, and the overflow check compares against 2.

Mutants that survive
--------------------

The survivors below are those of the mutant checks in the sign-off runs of
release 1.0.1 (``runs/release_1_0_1.rst``) and, with the testbench whose
sweeps follow both clock periods, of release 1.0.2
(``runs/release_1_0_2.rst``), which gave the same figures and survivors.
Each is listed
with the state that it changes and the reason that no input sequence at
the top's ports can change any output. None of them can be caught by a
testbench that sees only the top's ports, so each stands as an argument.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no output changes
   * - engine 97
     - ``hand_id`` reloads from the exit buffer in every cycle, not only
       when a stream starts.
     - The ID differs only in beats 1 to 3 of a hand-off and while
       ``hand_valid`` is low. Station b+1 registers it with every beat, but
       a lane takes the ID with beat 0 only (interface, engine ports), and
       the hand-off outputs of pair 3 are not connected.
   * - engine 100
     - The clock gate of leaf memory 1's row register stays open whenever
       the core reset is released, instead of only after a read.
     - The register then also loads in cycles after no read, but those
       values are never used. A lane accumulates a leaf only while it
       selects, and a lane that selects has been busy for at least three
       cycles, so the gate's own enable has been high in the cycle before
       and the register holds the same row as in the design.
   * - top 9
     - The first stage of the acknowledge synchronizer in P3E's ring node
       is inverted, so the ring side sees the core's acknowledge inverted.
     - The synchronized acknowledge only drops the request. With it
       inverted, the request falls one ring cycle after it rises instead of
       after the acknowledge returns. It is still high for a whole ring
       cycle, five ``clk`` cycles, and the core's two-stage synchronizer
       takes it in both cases, so the core writes the row in the same cycle
       and once. The row registers hold until the pair's next row is
       assembled, which the spacing rule of 6 ring cycles keeps until the
       hand-off is at rest in both cases (specification, Register ring).
       Nothing else reads the request or the acknowledge. The phase
       ``handoff`` resets the block in each ``clk`` and ring cycle of a
       pair 3 hand-off and scores documents that use the row, and it
       passes with the mutant.
   * - top 25
     - The reset no longer opens the clock gate of the beat 1 register in
       lane 4 of P1E.
     - The register has no reset and is written by beat 1 of every
       document. A lane selects only after beat 3 of a document whose
       beats all reached it, so the value that the open gate loads during
       reset is never read. The reset term exists for four-state netlist
       simulation (case m1).
   * - top 96
     - ``state == SELECTING`` is dropped from the condition that sets
       ``wants_buffer`` in lane 2 of P0W.
     - ``select_count`` is cleared in every cycle that the lane is not
       selecting, so a count of 54 means that the lane selected in the
       cycle before. A lane leaves selecting only at a count of 63 or on
       the copy that follows its own reservation, which comes after the
       count of 54. The term is therefore always true where the count
       is 54.
   * - top 101
     - Bit 5 of P1E's tree pointer is inverted at the input of its
       increment.
     - The pointer then steps as (p XOR 32) + 1 modulo 64: 0, 33, 2, 35,
       ... 30, 63, 32, 1, 34, 3, ... 62, 31, and back to 0. Every 64
       consecutive values hold each tree once, from any start. The leaf
       pointer still follows the tree pointer by one cycle, so each select
       reads the nodes and leaves of one tree, and every lane of P1E sums
       the 64 trees of block 1 once, in another order. The end of the
       block is set by the lane's own count of 64 selects, which does not
       change. The sum is taken modulo 2^24 in both cases, so the score is
       the same.
   * - top 106
     - At station 1, the buffer field of survivor queue entry 3 is also
       written by every east push that is not a west push to entry 3.
     - Entry 3 is read only while the queue holds four survivors, and it
       becomes live only through a push to index 3, which writes the same
       value in the design and in the mutant. In every other cycle with an
       east push the queue holds at most three survivors after the update,
       so the extra write lands in an entry that is not live. This holds
       whatever depth the queue reaches, so a run that filled entry 3 would
       not catch it either.

The draw depends on the version of the sign-off command. The top's sign-off
of release 1.0 listed 9, 25, 96, 101 and 106 with the same changes as above,
and also 100, which was the change of engine 100 in one engine at the top.
The current draw numbers that change differently, and the argument for
engine 100 covers it. Earlier draws, before the RTL changes for findings Q1
and M1, left top 0, 26, 95, 97, 102 and 107. Top 0 and 95 changed entries 2
and 3 of station 3's final score queue, which the change for finding Q1
removed. The others are the changes of 25, 96, 101 and 106, each numbered
one higher, with the same arguments.

The RTL of release 1.1 (the south band's copy of ``south_ready``) moves the
top's draw again. The sign-off of powassan_esc_1100 at 832ab64 left top 9,
25, 95, 97, 102 and 107 (93.3% of all mutants and 80% of the control
mutants killed). Top 97, 102 and 107 are the changes of 96, 101 and 106
above, each numbered one higher, with the same arguments. Top 95 is new: it
holds ``count[0] == 7'd0`` at 1 in the list's ``drained`` register, so that
``drained`` ignores the documents of tag 0 still in flight. It changes
``drained`` only when a document that waited in the input stage on its busy
tag leaves it while load enable is set and every engine is idle. Its
increment has then reached the list and the input stage reads empty, but
its engine has not yet reported busy, so for one cycle (beats back to back)
or three (beat 0 alone) only the count holds ``drained`` low. At the end of
a flight the idle status holds it low by itself, because an engine reports
idle only after its final score or drop has reached the list. The sign-off
of powassan_esc at the same commit, whose testbench runs at 1.0 ns, killed
it and left 9, 25, 97, 102 and 107 (93.3% and 85%), so the locked testbench
catches the change at 1.0 ns and misses it at 0.909 ns, where its ring
reads fall in other core cycles. The locked testbench cannot be changed in
release 1.1, so the sign-off's draw still lists it as a survivor at
0.909 ns.

The directed testbench ``tb/directed/esc_drained_tb.sv`` is the better test
for it. It releases a waiting document of tag 0 or 1 in each core cycle
over two ring cycles, with load enable set and every engine idle, and
also ends flights by a final score and by drops at exit blocks 0 to 2. It
fails if a STATUS word reads drained from a sample taken before the
earliest list event that the specification's cycle tables allow, or if the
list's ``drained`` output is high while the testbench counts a document
accepted at the south port and not yet dropped or listed. ``make
bench-drained`` passes it on the RTL at 1.0 and 0.909 ns, and ``make
bench-drained-mutant`` builds the mutant from a copy of the RTL and passes
only if both runs fail. Both run in ``make ci``. At a8a95c9 the mutant
failed 8 port checks and 40 list checks at 1.0 ns, and 8 and 48 at
0.909 ns, and so did the same change to the tag 1 count. Holding
``~increment_valid`` at 1 failed 4 and 20 at 1.0 ns, and 2 and 24 at
0.909 ns. The port check sees the one-cycle window only in release phases
where a ring edge falls inside it, and the list check reads the list's
output inside the design, so it runs on the RTL only.

Reset tests
-----------

The reset tests are phases of the top's testbench. You run them on the RTL
in Verilator through the sign-off command's bench check (``make ci``), in
the simulator with ``make bench-four-state`` and ``make bench-random-start``,
and on the routed netlists with ``make handoff_bench_sim_top`` and ``make
crossings_bench_sim_top``, which ``make netsim`` includes. Every reset is
held for its minimum length (100 ``clk`` cycles, 4 ``ring_clk`` cycles)
unless the table says otherwise, and ``ring_rst_n`` falls first when both
are asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12

   * - Test (run, phase, task)
     - What it asserts
     - Review cases
   * - ``+test=resets,handoff``, phase resets (``test_resets``)
     - Core reset mid-traffic with a low BOUND that the reset restores,
       after each beat of a document, and mid-load; ring reset mid-traffic
       and in the middle of a LEAF frame; both resets mid-traffic.
     - R6, m2, S4
   * - ``+test=resets,handoff``, phase handoff (``test_handoff``,
       ``sweep_round``, ``sweep_measure``)
     - A LEAF row in each round, with a reset in each cycle of its
       hand-off. A core reset in each ``clk`` cycle of the first 9 ring
       cycles (45 ns) after the last word enters the block (pair 0) and
       from 5.2 to 14.4 ring cycles (26 to 72 ns, pair 3) must leave the
       row written. A ring reset in each ring cycle from 7 cycles before
       the last word to 8 after must leave it unwritten when it cuts the
       frame and written when it falls after the last word. Both resets,
       with ``rst_n`` behind by each ``clk`` cycle that starts within the
       20 ns minimum ring reset at ring offsets 1 to 3, may leave either.
       Ten documents that fill both engines of the pair show which rows
       were written, and both engines must agree.
     - R4, R6
   * - ``+test=access,minimum,crossings``, phase access (``test_access``)
     - Each reset alone mid-traffic with a record held on the north edge.
       In the first cycle after the reset a beat is offered, a STATUS word
       is sent and ``north_ready`` is low; it is raised 10 to 60 cycles
       later. The ring reset falls in the middle of a document, which must
       be taken whole, and STATUS is sent in each of the first four ring
       cycles: the first three may be lost, the fourth must return.
     - m2, S1, S4
   * - ``+test=access,minimum,crossings``, phase minimum (``test_minimum``)
     - Each reset alone at its minimum length mid-traffic, then both, with
       ``rst_n`` falling in each ``clk`` cycle that starts within the 20 ns
       minimum ring reset. No document may be taken until the loader clears
       load enable.
     - R6, S4
   * - ``+test=access,minimum,crossings``, phase crossings
       (``test_crossings``)
     - BOUND[0]: a ring reset in each ring cycle 1 to 9 after the BOUND
       word, each write probed against a full list (every write lands); a
       core reset in each ``clk`` cycle of the first 8 ring cycles (40 ns),
       after which the next BOUND must land without an error bit, the last
       one probed. Load enable: a core reset in each ``clk`` cycle from 8 to
       12.4 ring cycles (40 to 62 ns) after CLEAR_LOAD (the next document is
       taken within 400 cycles) and after SET_LOAD (no document once load
       enable can reach the port), a ring reset in each ring cycle 1 to 12
       behind CLEAR_LOAD. Drained: a core reset in each ``clk`` cycle from
       10 to 18 ring cycles (50 to 90 ns) after SET_LOAD and a ring reset in
       each ring cycle 8 to 22, each followed by a row write that must land
       without an error bit.
     - R4, R6, S3
   * - ``+test=access,minimum,crossings +seed=3 +verilator+rand+reset+2
       +verilator+seed+3``; ``make bench-random-start``
     - The same run from random register values at time 0 (Verilator, and
       the simulator's ``--two-state=random:N`` on ``powassan_esc``), with
       ``south_ready`` low from the fourth ``clk`` cycle, ``north_valid``
       from the eighth and ``ring_out`` checked from the first STATUS word.
       The netlist runs start every register at X instead.
     - m1

Each window that spans both clocks is a span of time, given in ring cycles
from the ring edge that starts it. The testbench turns it into ``clk`` cycles
from ``clk_period`` and ``ring_period``, rounding the first cycle down and the
last up, and prints the range as each sweep starts. Counts that belong to the
core alone, such as its pipeline stages and the 16 cycles of ``south_ready``
low, stay in ``clk`` cycles. You set the ``clk`` period with ``+period_ns``
(``BENCH_PERIOD_NS`` in ``make bench-verilator``). The five runs printed the
ranges below at commit 4df585b, with ``ring_clk`` at 5.0 ns.

.. list-table::
   :header-rows: 1

   * - Sweep
     - ``clk`` 1.0 ns
     - ``clk`` 0.909 ns
     - ``clk`` 1.25 ns
   * - Core reset, pair 0 hand-off
     - 0 to 45 (0.0 to 45.0 ns)
     - 0 to 50 (0.0 to 45.5 ns)
     - 0 to 36 (0.0 to 45.0 ns)
   * - Core reset, pair 3 hand-off
     - 26 to 72 (26.0 to 72.0 ns)
     - 28 to 80 (25.5 to 72.7 ns)
     - 20 to 58 (25.0 to 72.5 ns)
   * - ``rst_n`` behind ``ring_rst_n`` (hand-off and minimum)
     - 0 to 19 (0.0 to 19.0 ns)
     - 0 to 22 (0.0 to 20.0 ns)
     - 0 to 15 (0.0 to 18.8 ns)
   * - Core reset, BOUND hand-off
     - 0 to 39 (0.0 to 39.0 ns)
     - 0 to 44 (0.0 to 40.0 ns)
     - 0 to 31 (0.0 to 38.8 ns)
   * - Core reset behind CLEAR_LOAD and SET_LOAD
     - 40 to 62 (40.0 to 62.0 ns)
     - 44 to 69 (40.0 to 62.7 ns)
     - 32 to 50 (40.0 to 62.5 ns)
   * - Core reset, drained rising
     - 50 to 90 (50.0 to 90.0 ns)
     - 55 to 100 (50.0 to 90.9 ns)
     - 40 to 72 (50.0 to 90.0 ns)
   * - Busy-tag release within a ring cycle (phase load)
     - 0 to 4 (0.0 to 4.0 ns)
     - 0 to 5 (0.0 to 4.5 ns)
     - 0 to 3 (0.0 to 3.8 ns)

Each window still covers its crossing with room to spare. Probed in the RTL
at the three periods, both engines of pair 0 finished every row hand-off
(acknowledge low in the ring) within 7 ring cycles of the last word, and the
south node finished every BOUND hand-off within 6 ring cycles of the word.

The ranges are in ``clk`` cycles. The ring reset sweeps are in ring cycles and
the same at every period (hand-off -7 to 8 for pair 0 and -2 to 8 for pair 3,
both resets -1 to 8, BOUND 1 to 9, CLEAR_LOAD 1 to 12, drained 8 to 22).

At 1.0 ns the logs of the five runs were compared with those of the testbench
before the change (a2c2d6e). Every reset fell at the same time, 264 in the
hand-off run and 208 in the crossings run, and only the sweeps' headings
differ. The FIGURE lines are the same (``bench_doc_interval`` 6.809,
``bench_load_ns`` 53901, ``bench_threshold_reach`` 238). All five runs pass
at each period.

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - ``make bench-verilator``
     - Sign-off bench check
     - Routed netlists (``handoff_bench_sim_top``, ``crossings_bench_sim_top``)
   * - 1.0 ns, before the change
     - PASS, 27.4 s
     - PASS, 32.8 s for the runs (35 s for the check)
     - not run again
   * - 1.0 ns
     - PASS, 26.6 s
     - PASS, 30.1 s for the runs (35.7 s for the check)
     - PASS, 29 s and 32 s
   * - 0.909 ns, run at 0.910 ns (below)
     - PASS, 28.7 s
     - not run (the sign-off command takes the period from the locked limits)
     - PASS, 28 s and 29 s
   * - 1.25 ns
     - PASS, 23.9 s
     - not run (as above)
     - PASS, 17 s and 18 s
   * - 1.0 ns, edges timed from zero
     - PASS, 27.0 s, logs equal to those of the 1.0 ns row above
     - in ``make signoff`` (Results below)
     - in ``make signoff``
   * - 0.909 ns, edges timed from zero
     - FAIL in four of the five runs before the fix below; PASS, 31.3 s,
       after it
     - not run (as above)
     - PASS, 25 s and 26 s
   * - 1.25 ns, edges timed from zero
     - PASS, 24.7 s
     - not run (as above)
     - not run

The engine's sign-off bench check (four of the runs, 1.0 ns) passed in
26.8 s before the change (20.7 s for the runs) and 29.2 s after it (19.6 s).
Verilator rounds each delay to the 1 ps time precision, so a clock that
waits half a period after each edge ran ``+period_ns=0.909`` at 0.910 ns
(ratio 5.49). The testbenches now time each ``clk`` edge from time zero,
which keeps edges on whole picoseconds and the mean period at 0.909 ns. At
1.0 and 1.25 ns the edges are the same as before.

With the exact mean, four of the five runs failed at 0.909 ns with a word
on ``ring_out`` that no word on ``ring_in`` had caused (``ring_out_valid 1,
expected 0 for the word sent in ring cycle 14851`` in the first run). The
cause was the testbench, not the design. Its input jitter, which scrambles
``ring_in`` a quarter of a ``clk`` cycle after a ``clk`` edge while
``ring_clk`` is high, could fall in the same picosecond as a rising
``ring_clk`` edge, and the ring's first register then took the scrambled
word. That can happen only where a quarter period past a ``clk`` edge meets
a ring edge (0.3 ns plus a multiple of 2.5 ns). At 0.8 ns the same run
failed, and at 0.91, 0.95, 1.0 and 1.25 ns, where it cannot happen, it
passed. The jitter now skips the instant of a ring edge. It draws the same
random numbers, so the 1.0 ns logs are unchanged, and every run passes at
0.8, 0.909, 0.9091 and 0.95 ns (the first run) and at 0.909 ns (all five).

The netlists were the routed engine and top of the current build, run in
the simulator from X. The power-up run (``reset_sim_top``) and the latency
run (``latency_sim_top``) passed on them at all three periods, with the
latencies unchanged in ``clk`` cycles (308, 4 and 6). The wider sweeps found
no mismatch at 0.909 or 1.25 ns. The broken netlist ``bound_acknowledge_held``
of ``make netsim_bad_input`` still fails the crossings run at 0.909 ns
(``ring_out_data 0x3000000X`` on a STATUS word, then ``STATUS never showed
drained``).

Results. The RTL times are the run's wall time in the sign-off command's
bench check (``--only bench``), and the netlist times those that ``make``
prints. Before the fix of miss M1 the netlists were those of engine-r4 and
top-r6; after it, those of engine-r7 and top-r10, in ``make signoff`` at
a949d91. With the sweeps derived from both periods, ``make signoff`` at
18e1c2f (release 1.0.2) ran both netlist runs on engine-r7 and top-r11 at
1.0 ns, and each passed in 28 s.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, Verilator
     - RTL, simulator, random start
     - Routed netlists, from X
   * - ``+test=resets,handoff``
     - FAIL before the fix, on miss M1 (6.1 s); PASS after it (sign-off
       bench, 9 of 9 runs)
     - not run
     - FAIL before the fix, 29 s; PASS after it, 18 s
       (``handoff_bench_sim_top``)
   * - ``+test=access,minimum,crossings``
     - PASS, 7.9 s
     - PASS, 16 s each (draws 1, 2 and 3)
     - PASS, 24 s before the fix; PASS, 21 s after it
       (``crossings_bench_sim_top``)

Before the fix, in four states (``make bench-four-state``), the hand-off run
failed on the same seven rounds and the other four runs passed; that run was
not repeated after the fix. The broken netlist ``bound_acknowledge_held`` of
``make netsim_bad_input`` shows the crossings run failing at gate level.

Misses
~~~~~~

M1. Both resets at their minimum lengths, ``ring_rst_n`` falling in the ring
cycle after the last word of a LEAF frame for pair 0 and ``rst_n`` 2 to 6
``clk`` cycles later, leave the row written in one engine of pair 0 and not
in the other. So does ``ring_rst_n`` one ring cycle later with ``rst_n`` 0 or
1 ``clk`` cycle behind. The same seven rounds fail on the RTL and on the
routed netlists. The specification has both engines of a pair take the same
decision on every write frame (Register ring), and the interface has a NODE
or LEAF frame write its row in both engines of a pair (Memory writes). Case
R4 lists a pair that splits on a write as a serious failure.

The cause, seen in the RTL: the engines of a pair see the row's request one
ring cycle apart, and the core reset reaches both on the same ``clk`` edge.
P0W's core has seen the request and writes the row before its reset. P0E's
core is reset before it writes, and the ring reset then drops P0E's request
while that core is still in reset, so its row is never written. A score then depends on which engine of pair 0 took
the document.

The fix, in the RTL: the core's acknowledge and row write now follow the
synchronized request alone, and the core reset stops neither. The ring
reset drops the request at the same ring cycle relative to the frame in
both engines, so both cores see the request for the same number of ring
cycles and both write the row or neither does. The specification's Register
ring section says so. With the fix, ``+test=resets,handoff`` passes on the
RTL, where it failed before on the same bench.
