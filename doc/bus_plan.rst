Powassan-ESC bus plan
=====================

Every long bus of Powassan-ESC runs in the spine column between the four
pairs of engines, or from the spine to the engines' pins on the spine edge.
Each bus is registered at both ends and covers one hop in one cycle, and no
hop can gain a register without breaking a cycle count of the specification.
This page gives you each hop's length, layers and repeater rule, the wire
and repeater figures behind them, what the router made of each bus in the
final top (run top-r10 with engine-r7), and the three fixed latencies as
measured on the final netlists. Planned lengths rest on the floorplan below
and are estimates. Routed figures come from ``make bus_check``.

Floorplan
---------

The top is built from the engine's size by ``flow/powassan_esc/floorplan.tcl``.
Pair origins lie on multiples of 2.16 um (8 rows, 45 M4 tracks), so that the
engines' M4 pins land on the top's tracks in both orientations.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Engine, as placed
     - 200.016 x 120.96 um (463 sites of 0.432 um, 56 rows of 2.16 um)
   * - Spine column
     - 40.176 um, centred at x = 220.104 um
   * - Pair pitch and channel between pairs
     - 131.76 um and 10.80 um
   * - South band and north band
     - 21.60 um and 41.04 um
   * - Top outline
     - 440.208 x 578.880 um
   * - Station fence
     - the spine column over the middle half of its pair (60.48 um)
   * - List fence
     - the north band over at least 120 um, centred on the spine

The requirements ask for an outline about 1.3 times as tall as it is wide.
The width is two engines and the spine, 2 x 200.016 + 40.176 = 440.208 um,
and the height is the south band, three pair pitches, one engine and the
north band, 21.60 + 3 x 131.76 + 120.96 + 41.04 = 578.88 um, which gives
1.315. The engine keeps its area of 24,194 um2 and its 46% utilization in
56 rows: at the earlier 54 rows (207.36 x 116.64 um) the top would be
455.0 x 561.6 um, only 1.23 times as tall as wide.

An engine's 482 signal pins lie on its spine edge on M4, 0.24 um apart,
from 2.7 um to 118.2 um above the pair's origin. From south to north they
carry the dispatch beat (2.7 to 44.5 um), credits and idle, the exit
message, the exit result (up to 57.5 um), the hand-off beat (57.7 to
99.7 um), the ring in and out, scan, and the reset and clocks. Both copies
of a pair see the same order, and the station's register banks follow it,
so that no wire from the spine to either engine crosses another.

Documents, the ring input, the clocks, the resets and ``scan_en`` enter on
the south edge, and results and the ring output leave on the north edge,
all within 80 um of the spine. The scan chains of pairs 0 and 1 enter and
leave on the south edge and those of pairs 2 and 3 on the north edge, so
that each chain's input is at most about 230 um from its engine. The
spine's own chains (16 on ``clk``, 17 on ``ring_clk``) enter on the south
edge and leave on the north edge.

Wires and repeaters
-------------------

The layer figures are the platform's estimates in
``$FLOW_HOME/platforms/asap7/setRC.tcl``, which the flow uses for placement,
checked against the extraction rules in ``rcx_patterns.rules`` for a wire
with neighbours at the least spacing on both sides.

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - r, setRC (ohm/um)
     - c, setRC (fF/um)
     - r, extraction (ohm/um)
     - c, extraction (fF/um)
     - Optimum spacing (um)
     - Repeater pays above (um)
     - Delay at optimum (ps/um)
   * - M4
     - 20.3
     - 0.189
     - 18.0
     - 0.224
     - 116
     - 163
     - 0.77
   * - M5
     - 19.3
     - 0.172
     - 19.0
     - 0.227
     - 124
     - 176
     - 0.71
   * - M6
     - 11.9
     - 0.176
     - 11.9
     - 0.22
     - 156
     - 221
     - 0.62
   * - M7
     - 12.5
     - 0.147
     - 12.5
     - 0.24
     - 167
     - 236
     - 0.56

The repeater is BUFx4f_ASAP7_75t_R at SS (RVT, 0.63 V, 100 C). Its Liberty
table at 20 ps input slew gives an intrinsic delay t0 of 24.1 ps, a drive
resistance R of 1.62 kOhm (the slope of delay against load) and an input
capacitance C of 0.95 fF. A segment of length L with wire resistance r and
capacitance c per um then takes, by Elmore's sum::

    T(L) = t0 + R (c L + C) + r L (c L / 2 + C)

T(L) / L is least at the optimum spacing::

    L_opt = sqrt(2 (t0 + R C) / (r c))

Worked for M5: t0 + R C = 24.1 + 1.62 x 0.95 = 25.6 ps, and r c = 19.3 x
0.172 = 3.32e-3 ps/um2, so L_opt = sqrt(51.3 / 3.32e-3) = 124 um. One such
segment takes 88 ps, or 0.71 ps/um. A wire gains from one repeater only when
T(L) > 2 T(L/2), that is when r c L^2 / 4 > t0 + R C, which gives
L > 1.41 L_opt = 176 um. With the extraction rules' larger capacitance the
optimum on M5 falls to 109 um and the limit to 154 um.

The spine's hops are mostly shorter than that. A 132 um hop on M5 behind a
driver of this size takes 94 ps, and a 206 um hop 157 ps unbuffered or
148 ps with one repeater, against a period of 1,000 ps. Repeaters are
therefore needed only on the longest hops, and you place them at about
L_opt once a wire passes 170 um on M4 and M5. ``flow/powassan_esc/buses.tcl``
applies that bound with ``repair_design -max_wire_length 170`` after global
placement.

Layers
------

The top routes M2 to M7, and the engines' abstracts obstruct M1 to M5, so
that wires cross an engine only on M6 and M7. M8 and M9 carry the power mesh
alone. The first plan gave the vertical buses in the spine M5 and M7, and
the connections from the spine to the engines' pins M4 (the pin layer) and
M6. The router cannot be held to layers bus by bus, and the routed top
(runs top-r5, top-r6 and top-r10) spreads each spine bus over M4 to M7, as the
section Buses as routed shows, so the plan now gives each bus the range
that it may use. M2 and M3 are kept
for pin access and the stations' own wiring, so ``buses.tcl`` holds back
half of their capacity in global routing, against the platform's quarter,
and the bus check does not judge them. Placement estimates
signal wires as the average of M4 to M7 (``flow/powassan_esc/parasitics.tcl``),
since the platform's average over M2 to M7 would double the resistance of
these long nets.

The spine column is 40.18 um wide, which gives 837 M5 and 628 M7 tracks.
Between two pairs about 500 wires run vertically: two hand-off beats (352),
the southbound state (54), the northbound control (38), the credit forward
(8), the reset, the ring (34) and the scan chains that pass. They take about
40% of M5 and M7 after the power straps.

Buses
-----

Hop lengths are Manhattan distances between the fences and pins above,
station fence to engine pin or fence to fence. Bus b belongs to pair b.

.. list-table:: Spine buses
   :header-rows: 1

   * - Bus
     - Width
     - Path
     - Registers
     - Hop length
     - Layers
     - Repeaters
   * - Dispatch b
     - 176: beat 128, ID 16, score 24, tag, lane 3, beat index 2, a valid
       for each engine
     - station b to both engines of pair b
     - station dispatch register, engine dispatch input register
     - 40 to 90 um
     - M4, M5, M6 and M7
     - none
   * - Exit message b
     - 2 x 43: valid, buffer, score 24, ID 16, tag
     - each engine to station b
     - engine exit output register, station exit input register
     - 20 to 35 um
     - M4, M5, M6 and M7
     - none
   * - Exit result b
     - 2 x 7
     - station b to each engine
     - station result register, engine exit result input register
     - 20 to 35 um
     - M4, M5, M6 and M7
     - none
   * - Credit b
     - 2 x 5: valid, lane 3, idle
     - each engine to station b
     - engine credit output register, station credit input register
     - 20 to 35 um
     - M4, M5, M6 and M7
     - none
   * - Hand-off b (b = 0 to 2)
     - 2 x 176
     - each engine of pair b to station b+1
     - engine hand-off output register, station b+1 dispatch register
     - 80 to 185 um, 130 um typical
     - M4, M5, M6 and M7
     - one at mid-hop on the few nets over 170 um
   * - Southbound state
     - 54: thresholds 2 x 24, full 2, tag free 2, load enable, drained
     - north band to station 2, then stations 1 and 0
     - the north band's output register, one register at each station
     - 165 to 225 um to station 2, then 132 um
     - M4, M5, M6 and M7
     - one at mid-hop to station 2, none after
   * - Northbound control
     - 38: increment 3, empty, drops 6, idle, BOUND write 27
     - south band to station 0, on to station 3, then the lists
     - one register at each station
     - 70 um, 132 um, 65 to 100 um into the lists
     - M4, M5, M6 and M7
     - none
   * - Final score
     - 41: score 24, ID 16, tag
     - station 3's two-entry queue to the lists
     - station 3 queue, the list's input register
     - 65 to 100 um
     - M4, M5, M6 and M7
     - none
   * - Credit forward
     - 8
     - station k to station k-1, station 0 to the south band
     - station credit forward register
     - 132 um, 70 um
     - M4, M5, M6 and M7
     - none
   * - Ring
     - 34: valid, data 32, ring reset
     - south node, P0W, P0E, P1W to P3E, north node
     - a register in every node
     - 120 um into P0W, 40 to 55 um across the spine, 155 to 175 um up to
       the next pair, 20 to 120 um into the north node
     - M4, M5, M6 and M7
     - none, at 200 MHz

Engine leaf row
---------------

Inside each engine the four leaf SRAMs stand on the far side in two columns
whose pin edges face a channel about 30 um wide, and a corridor 22.9 um tall
separates the south and north SRAMs of each column. The leaf row is
registered beside each SRAM's pins and feeds the 64-to-1 leaf select of all
five lanes.

.. list-table:: Engine buses
   :header-rows: 1

   * - Bus
     - Width
     - Path
     - Registers
     - Hop length
     - Layers
     - Repeaters
   * - Leaf row
     - 1,024, five loads each
     - leaf row register to the five lanes' first select stage, in the
       channel
     - leaf row register (gated), lane leaf register
     - under 30 um
     - M3, M4 and M5
     - none
   * - Partial leaves
     - 5 lanes x 4 SRAMs x 16
     - first select stage beside each SRAM to the last stage at the corridor
     - none between them
     - under 60 um
     - M3, M4 and M5
     - none
   * - Leaf index and leaf
     - 5 x 6 and 5 x 16
     - lanes near the spine edge to the channel and back, through the
       corridor
     - lane leaf index register, lane leaf register
     - about 100 um
     - M2, M3, M4 and M5
     - none

The row's 1,024 wires stay in the channel this way, and only 110 wires cross
the corridor, which holds 477 M4 tracks. The select path (index register,
100 um, six mux levels, leaf register) fits one cycle with room for the
wire, about 75 ps of it.

Checking the plan
-----------------

``buses.tcl`` prints each bus's net count and its longest and mean pin box
after global placement, so you can hold a run against the lengths above.
Note that global placement buffers long nets for timing before the report,
so a bus can show shorter segments than its hop. The placed timing at SS
(``make top_timing``) shows whether each hop fits its cycle.

``make bus_check`` holds the routed layouts to the tables above. It reads
the tables from this page, finds each bus's bits by the registers at their
ends, and reports for each bus the registers at both ends, its repeaters,
its length on each layer and its longest unbuffered run along the routed
wire. It fails where a bus uses a layer above its lowest planned one that
the table does not give, or where an unbuffered run is longer than the
170 um repeater limit. On engine-r7 and top-r10 every bus passed both
(9 checks of the engine and 30 of the top).

Buses as routed
---------------

The routed top of run top-r10 (``make top_eco``, after its clock tap trim
and hold ECO) and the routed engine of run engine-r7 (``make
engine_views``) give the figures below, all from ``make bus_check``. Each
hop was found between the registers that the plan names, at the stations
of the Buses table: station b and the engines of pair b for the dispatch,
exit and credit buses, the engines of pair b and station b+1 for the
hand-off, the north band and stations 2, 1 and 0 for the southbound
state, the south band, stations 0 to 3 and the lists for the northbound
control, station 3's two-entry queue and the lists for the final score,
and the ten ring nodes in order for the ring.

.. list-table:: Stations and repeaters as routed
   :header-rows: 1

   * - Bus
     - Hops
     - Bits
     - Buffers, most on a bit
     - Longest unbuffered run
   * - Dispatch
     - station b to pair b, 4
     - 680
     - 3,175, 8
     - 68.2 um
   * - Exit message
     - engine to station b, 8
     - 248
     - 610, 6
     - 50.9 um
   * - Exit result
     - station b to pair b, 4
     - 34
     - 110, 5
     - 57.5 um
   * - Credit
     - engine to station b, 8
     - 40
     - 66, 7
     - 31.8 um
   * - Hand-off
     - pair b to station b+1, 6
     - 1,056
     - 2,638, 19
     - 89.9 um
   * - Southbound state
     - north band to station 2, then to stations 1 and 0 and the south
       band, 4
     - 166
     - 703, 8
     - 122.5 um
   * - Northbound control
     - south band to station 0, on to station 3, then the lists, 5
     - 125
     - 437, 7
     - 92.0 um
   * - Final score
     - station 3 to the lists, 1
     - 41
     - 179, 6
     - 85.9 um
   * - Credit forward
     - station k to station k-1 and the south band, 4
     - 32
     - 93, 4
     - 98.4 um
   * - Ring
     - south node, P0W to P3E, north node, 9
     - 306
     - 518, 18
     - 150.6 um
   * - Leaf row (engine)
     - leaf row register to the lanes
     - 1,024
     - 42, 3
     - 45.7 um
   * - Partial leaves (engine)
     - first select stage to the last
     - 2,248
     - 24, 1
     - 36.0 um
   * - Leaf index and leaf (engine)
     - lanes to the channel and back
     - 110
     - 96, 5
     - 105.2 um

No unbuffered run reaches the 170 um at which the plan places a repeater,
so no bus needed one for its length. The buffers counted are every buffer
on a bus's nets, placed by the layout's repair for slew, load, setup, hold
and wire length. By their instance names in the routed netlist of
top-r10, the whole top holds 5,658 buffers placed for slew and load,
4,539 for hold, 3,473 for setup and 425 for wire length, and these make up
the buses' counts. The longest unbuffered runs are the ring's hop from the
south node into P0W (150.6 um) and the southbound state from the north
band to station 2 (122.5 um).

.. list-table:: Layers as routed (% of each bus's wire length)
   :header-rows: 1

   * - Bus
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Dispatch
     - 18
     - 12
     - 36
     - 12
     - 18
     - 4
   * - Exit message
     - 14
     - 9
     - 26
     - 25
     - 6
     - 21
   * - Exit result
     - 7
     - 22
     - 15
     - 34
     - 15
     - 8
   * - Credit
     - 9
     - 13
     - 68
     - 10
     - 0
     - 0
   * - Hand-off
     - 4
     - 33
     - 12
     - 32
     - 4
     - 15
   * - Southbound state
     - 2
     - 25
     - 2
     - 35
     - 3
     - 34
   * - Northbound control
     - 3
     - 36
     - 3
     - 37
     - 3
     - 19
   * - Final score
     - 4
     - 38
     - 2
     - 38
     - 2
     - 17
   * - Credit forward
     - 3
     - 16
     - 2
     - 22
     - 4
     - 54
   * - Ring
     - 4
     - 19
     - 23
     - 25
     - 13
     - 16
   * - Leaf row (engine)
     - 13
     - 49
     - 13
     - 25
     - 
     - 
   * - Partial leaves (engine)
     - 15
     - 54
     - 16
     - 15
     - 
     - 
   * - Leaf index and leaf (engine)
     - 18
     - 12
     - 59
     - 12
     - 
     - 

The long vertical buses in the spine (hand-off, southbound, northbound,
final score and credit forward) run mostly on M3, M5 and M7. Of the buses
between the stations and the engines' M4 pins, the dispatch and credit
buses have their largest share on M4, the exit message spreads over M4,
M5 and M7, and the exit result runs mostly on M5 and M3. M2 and M3 carry
pin access and the stations' own wiring, which the check reports but does
not judge.

Latencies
---------

The three fixed latencies of the specification are measured on the final
netlists of top-r10 and engine-r7 by ``make latency_sim_top``, which
simulates the routed netlists with the kit's cell models and counts the
cycles between the registers named below.

.. list-table::
   :header-rows: 1

   * - Latency
     - Requirement
     - Specification
     - Measured, top-r10 with engine-r7
   * - A final score entering the list to pair 0's exit test on the new
       threshold
     - 7 cycles
     - 6 cycles
     - 6 cycles, over 8 new thresholds
   * - An exit test, registered, to the next pair's dispatch input register
     - 5 cycles
     - 4 cycles
     - 4 cycles
   * - A document from the south port into its query's list, through all
       four blocks, without contention
     - 325 cycles
     - 308 cycles
     - 308 cycles (estimate)

Each measured count equals the specification's and lies within the
requirement. The first two run through the spine's registers alone. The
third passes the engines' node and leaf SRAMs, whose read cycle comes from
the project's SRAM model, because the kit ships no model of these macros,
so it is an estimate. Its parts were 3 cycles to pair 0, 77 from pair to
pair, 71 from pair 3 to its exit output register and 3 into the list, as
the specification counts them. Documents sent in a burst of 40, which the
run does not judge, took 308 to 356 cycles. The simulation is
cycle-based, without timing; the hops' timing is given by the flat timing
of both levels.
