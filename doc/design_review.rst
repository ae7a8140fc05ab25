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


Reset tests
===========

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
       hand-off. A core reset in each ``clk`` cycle 0 to 45 after the last
       word enters the block (pair 0) and 26 to 72 (pair 3) must leave the
       row written. A ring reset in each ring cycle from 7 cycles before
       the last word to 8 after must leave it unwritten when it cuts the
       frame and written when it falls after the last word. Both resets,
       ``rst_n`` 0 to 19 ``clk`` cycles behind at ring offsets 1 to 3, may
       leave either. Ten documents that fill both engines of the pair show
       which rows were written, and both engines must agree.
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
       ``rst_n`` falling in each of the 20 ``clk`` cycles of the ring
       reset. No document may be taken until the loader clears load enable.
     - R6, S4
   * - ``+test=access,minimum,crossings``, phase crossings
       (``test_crossings``)
     - BOUND[0]: a ring reset in each ring cycle 1 to 9 after the BOUND
       word, each write probed against a full list (every write lands); a
       core reset in each ``clk`` cycle 0 to 39, after which the next BOUND
       must land without an error bit, the last one probed. Load enable: a
       core reset in each ``clk`` cycle 40 to 62 after CLEAR_LOAD (the next
       document is taken within 400 cycles) and after SET_LOAD (no document
       once load enable can reach the port), a ring reset in each ring
       cycle 1 to 12 behind CLEAR_LOAD. Drained: a core reset in each
       ``clk`` cycle 50 to 90 after SET_LOAD and a ring reset in each ring
       cycle 8 to 22, each followed by a row write that must land without
       an error bit.
     - R4, R6, S3
   * - ``+test=access,minimum,crossings +seed=3 +verilator+rand+reset+2
       +verilator+seed+3``; ``make bench-random-start``
     - The same run from random register values at time 0 (Verilator, and
       the simulator's ``--two-state=random:N`` on ``powassan_esc``), with
       ``south_ready`` low from the fourth ``clk`` cycle, ``north_valid``
       from the eighth and ``ring_out`` checked from the first STATUS word.
       The netlist runs start every register at X instead.
     - m1

Results, on the branch's last commit of the bench. The RTL times are the
run's wall time in the sign-off command's bench check (``--only bench``),
and the netlist times those that ``make`` prints, on the routed netlists of
engine-r4 and top-r6.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, Verilator
     - RTL, simulator, random start
     - Routed netlists, from X
   * - ``+test=resets,handoff``
     - FAIL, miss M1 (6.1 s when it runs to the end, 4.1 s before the
       hand-off sweep)
     - not run
     - FAIL, miss M1, 29 s
   * - ``+test=access,minimum,crossings``
     - PASS, 7.9 s
     - PASS, 16 s each (draws 1, 2 and 3)
     - PASS, 24 s

In four states (``make bench-four-state``) the hand-off run fails on the same
seven rounds and the other four runs pass. The broken netlist
``bound_acknowledge_held`` of ``make netsim_bad_input`` shows the crossings
run failing at gate level.

Misses
------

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
