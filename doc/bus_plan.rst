Powassan-ESC bus plan
=====================

Every long bus of Powassan-ESC runs in the spine column between the four
pairs of engines, or from the spine to the engines' pins on the spine edge.
Each bus is registered at both ends and covers one hop in one cycle, and no
hop can gain a register without breaking a cycle count of the specification.

The block comes in two speed grades, built from the same RTL, constraints
and layout scripts. The 1.0 GHz grade (levels ``esc_engine`` and
``powassan_esc``) runs ``clk`` at 1.0 ns at SS, and the 1.1 GHz grade
(levels ``esc_engine_1100`` and ``powassan_esc_1100``) at 0.909 ns at SS
(0.63 V, 100 C). The floorplan, the stations, the layers, the repeater rule
and the pins on this page serve both grades. Only the period differs, and
with it each hop's slack and what the router made of each build.

This page gives you each hop's length, layers and repeater rule, the wire
and repeater figures behind them, what the router made of each bus in the
final layouts of both grades, the hops' timing and the three fixed
latencies as measured on the final netlists. The final layouts are
engine-r7 with top-r20 in the 1.0 GHz grade and engine-f1 with top-f11 in
the 1.1 GHz grade, all built from the scripts of commit 3f38851. Planned
lengths rest on the floorplan below and are estimates. Routed figures come
from ``make bus_check``, run with ``GRADE=1100`` for the 1.1 GHz grade.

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
148 ps with one repeater, against a period of 1,000 ps in the 1.0 GHz
grade and 909 ps in the 1.1 GHz grade. Repeaters are therefore needed only
on the longest hops, and you place them at about
L_opt once a wire passes 170 um on M4 and M5. ``flow/powassan_esc/buses.tcl``
applies that bound with ``repair_design -max_wire_length 170`` after global
placement. Neither L_opt nor the 176 um limit depends on the period, so
the spacing (about 124 um on M5) and the 170 um bound are the same in both
grades.

Layers
------

The top routes M2 to M7, and the engines' abstracts obstruct M1 to M5, so
that wires cross an engine only on M6 and M7. M8 and M9 carry the power mesh
alone. The first plan gave the vertical buses in the spine M5 and M7, and
the connections from the spine to the engines' pins M4 (the pin layer) and
M6. The router cannot be held to layers bus by bus, and the routed tops
(runs top-r5, top-r6, top-r10, top-r20 and top-f11) spread each spine bus
over M4 to M7, as the section Buses as routed shows, so the plan now gives
each bus the range that it may use. M2 and M3 are kept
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
wire, about 75 ps of it. That estimate was made for the 1.0 ns clock and
has not been repeated for 0.909 ns. Flat timing puts the worst path inside
the engines at +94.5 ps at 1.0 ns and +79.6 ps at 0.909 ns (section Timing of
the hops).

Checking the plan
-----------------

``buses.tcl`` prints each bus's net count and its longest and mean pin box
after global placement, so you can hold a run against the lengths above.
Note that global placement buffers long nets for timing before the report,
so a bus can show shorter segments than its hop. The placed timing at SS
(``make top_timing``) shows whether each hop fits its cycle.

.. list-table:: Pin boxes after global placement, longest and mean (um)
   :header-rows: 1

   * - Bus
     - Nets
     - 1.0 GHz, top-r20
     - 1.1 GHz, top-f11
   * - Dispatch 0
     - 200
     - 87.1 and 47.7
     - 79.5 and 46.0
   * - Dispatch 1
     - 176
     - 73.4 and 51.8
     - 73.9 and 51.6
   * - Dispatch 2
     - 176
     - 72.6 and 51.8
     - 74.6 and 51.5
   * - Dispatch 3
     - 176
     - 73.8 and 51.5
     - 74.6 and 51.4
   * - Exit 0
     - 96
     - 59.4 and 14.4
     - 62.5 and 15.9
   * - Exit 1
     - 96
     - 51.6 and 12.2
     - 49.0 and 11.1
   * - Exit 2
     - 96
     - 59.8 and 14.5
     - 49.8 and 12.8
   * - Exit 3
     - 100
     - 38.0 and 20.2
     - 35.8 and 20.2
   * - Hand-off 0
     - 352
     - 101.4 and 45.9
     - 95.1 and 48.3
   * - Hand-off 1
     - 352
     - 90.7 and 44.9
     - 94.2 and 43.5
   * - Hand-off 2
     - 352
     - 96.3 and 45.6
     - 94.4 and 47.8
   * - Ring
     - 408
     - 153.5 and 69.0
     - 174.8 and 67.0
   * - Southbound
     - 114
     - 38.7 and 3.5
     - 31.2 and 2.9
   * - Northbound
     - 92
     - 33.5 and 6.6
     - 23.0 and 4.5

Only the ring's longest pin box in top-f11 passes the 170 um bound. As
routed, no ring bit of top-f11 runs more than 113.2 um without a buffer.

``make bus_check`` holds the routed layouts to the tables above. It reads
the tables from this page, finds each bus's bits by the registers at their
ends, and reports for each bus the registers at both ends, its repeaters,
its length on each layer and its longest unbuffered run along the routed
wire. It fails where a bus uses a layer above its lowest planned one that
the table does not give, or where an unbuffered run is longer than the
170 um repeater limit. Every bus passed both in each grade, with 9 checks
of the engine and 30 of the top on engine-r7 and top-r20, and the same
9 and 30 on engine-f1 and top-f11.

Buses as routed
---------------

The figures below come from ``make bus_check`` on the routed tops of runs
top-r20 and top-f11 (``make top_eco``, after the clock tap trim and the
hold ECO) and the routed engines of runs engine-r7 and engine-f1 (``make
engine_views``), each rule run with ``GRADE=1100`` for the 1.1 GHz grade.
Each hop was found between the registers that the plan names, at the
stations of the Buses table: station b and the engines of pair b for the
dispatch, exit and credit buses, the engines of pair b and station b+1 for
the hand-off, the north band and stations 2, 1 and 0 for the southbound
state, the south band, stations 0 to 3 and the lists for the northbound
control, station 3's two-entry queue and the lists for the final score,
and the ten ring nodes in order for the ring. Both grades found the same
hops and, but for the partial leaves, the same bits.

top-r20 replaces the top of release 1.0.2 (top-r10 and top-r11) in the
1.0 GHz grade and is built like top-f11. The south band registers
``south_ready`` twice, so that ``u_south/south_ready`` drives only the pin
and its copy ``ready_take`` counts the beats. Each port's buffer is placed
at its pin after global placement. The hold ECO now trims the clock taps
in a session of its own and repairs hold once the trims are routed.

.. list-table:: Stations and repeaters as routed
   :header-rows: 1

   * - Bus
     - Hops
     - Bits
     - Buffers and most on a bit, 1.0 GHz
     - Buffers and most on a bit, 1.1 GHz
     - Longest unbuffered run, 1.0 GHz
     - Longest unbuffered run, 1.1 GHz
   * - Dispatch
     - station b to pair b, 4
     - 680
     - 2,493, 8
     - 2,466, 7
     - 68.5 um
     - 73.6 um
   * - Exit message
     - engine to station b, 8
     - 248
     - 868, 10
     - 865, 12
     - 49.7 um
     - 51.4 um
   * - Exit result
     - station b to pair b, 4
     - 34
     - 103, 7
     - 86, 4
     - 71.8 um
     - 52.7 um
   * - Credit
     - engine to station b, 8
     - 40
     - 84, 11
     - 92, 6
     - 25.0 um
     - 40.2 um
   * - Hand-off
     - pair b to station b+1, 6
     - 1,056
     - 2,739, 21
     - 2,791, 17
     - 88.7 um
     - 89.8 um
   * - Southbound state
     - north band to station 2, then to stations 1 and 0 and the south
       band, 4
     - 166
     - 846, 11
     - 725, 9
     - 108.6 um
     - 129.3 um
   * - Northbound control
     - south band to station 0, on to station 3, then the lists, 5
     - 125
     - 467, 9
     - 426, 6
     - 93.4 um
     - 92.7 um
   * - Final score
     - station 3 to the lists, 1
     - 41
     - 107, 4
     - 126, 4
     - 74.7 um
     - 92.9 um
   * - Credit forward
     - station k to station k-1 and the south band, 4
     - 32
     - 121, 5
     - 96, 4
     - 83.1 um
     - 91.5 um
   * - Ring
     - south node, P0W to P3E, north node, 9
     - 306
     - 583, 17
     - 577, 16
     - 104.0 um
     - 113.2 um
   * - Leaf row (engine)
     - leaf row register to the lanes
     - 1,024
     - 42, 3
     - 27, 3
     - 45.7 um
     - 41.0 um
   * - Partial leaves (engine)
     - first select stage to the last
     - 2,248 (1.0 GHz), 2,274 (1.1 GHz)
     - 24, 1
     - 0, 0
     - 36.0 um
     - 26.5 um
   * - Leaf index and leaf (engine)
     - lanes to the channel and back
     - 110
     - 96, 5
     - 103, 7
     - 105.2 um
     - 113.5 um

No unbuffered run reaches the 170 um at which the plan places a repeater,
in either grade, so no bus needed one for its length. The buffers counted
are every buffer on a bus's nets, placed by the layout's repair for slew,
load, setup, hold and wire length. Their split by repair was not measured
on top-r20 and top-f11. The longest unbuffered runs are the southbound
state's hop from the north band to station 2 in both grades (108.6 um and
129.3 um), the ring's hop from P2E to P3W in top-r20 (104.0 um) and from
P0E to P1W in top-f11 (113.2 um), and the engines' leaf index (105.2 um
and 113.5 um). The check finds the partial leaves by the select logic of
each engine's netlist and counts 2,248 bits in engine-r7 and 2,274 in
engine-f1. The cause of that difference was not examined.

.. list-table:: Layers as routed (% of each bus's wire length on M2, M3, M4, M5, M6 and M7)
   :header-rows: 1

   * - Bus
     - 1.0 GHz, top-r20 and engine-r7
     - 1.1 GHz, top-f11 and engine-f1
   * - Dispatch
     - 18, 11, 37, 12, 18, 4
     - 16, 11, 38, 12, 19, 4
   * - Exit message
     - 13, 9, 26, 23, 6, 23
     - 14, 9, 26, 24, 6, 22
   * - Exit result
     - 9, 22, 15, 32, 13, 9
     - 6, 23, 22, 32, 13, 5
   * - Credit
     - 12, 17, 66, 3, 1, 0
     - 20, 13, 33, 25, 3, 6
   * - Hand-off
     - 3, 33, 13, 32, 4, 15
     - 4, 34, 12, 31, 4, 15
   * - Southbound state
     - 2, 30, 3, 36, 3, 25
     - 2, 24, 3, 33, 4, 35
   * - Northbound control
     - 2, 35, 3, 38, 1, 21
     - 2, 39, 3, 38, 1, 17
   * - Final score
     - 3, 42, 2, 39, 2, 11
     - 2, 48, 2, 30, 1, 17
   * - Credit forward
     - 2, 13, 2, 25, 3, 55
     - 2, 12, 2, 26, 2, 56
   * - Ring
     - 4, 18, 24, 28, 10, 16
     - 4, 19, 24, 28, 11, 14
   * - Leaf row (engine)
     - 13, 49, 13, 25 (M2 to M5)
     - 14, 43, 14, 29 (M2 to M5)
   * - Partial leaves (engine)
     - 15, 54, 16, 15 (M2 to M5)
     - 14, 46, 19, 21 (M2 to M5)
   * - Leaf index and leaf (engine)
     - 18, 12, 59, 12 (M2 to M5)
     - 31, 10, 54, 5 (M2 to M5)

The long vertical buses in the spine (hand-off, southbound, northbound,
final score and credit forward) run mostly on M3, M5 and M7 in both
grades. Of the buses between the stations and the engines' M4 pins, the
dispatch and credit buses have their largest share on M4, the exit message
spreads over M4, M5 and M7, and the exit result runs mostly on M5 and M3.
In top-f11 the credit bus has 33% of its length on M4 and 25% on M5,
against 66% and 3% in top-r20. M2 and M3 carry pin access and the
stations' own wiring, which the check reports but does not judge.

Timing of the hops
------------------

Every hop must fit one ``clk`` cycle at SS, which is 1,000 ps in the
1.0 GHz grade and 909 ps in the 1.1 GHz grade. ``make flat_timing_all``
(with ``GRADE=1100`` for the 1.1 GHz grade) times each final top flat with
its engines' routed netlists and parasitics. Besides the whole design, it
reports on their own the paths through the engines' ports, which carry
every hop between a station and an engine, and the paths inside the
engines.

.. list-table:: Flat timing of the final tops (ps)
   :header-rows: 1

   * - Check
     - 1.0 GHz, top-r20
     - 1.1 GHz, top-f11
   * - ``clk`` period at SS
     - 1,000
     - 909
   * - SS setup through the engines' ports
     - +65.4
     - +44.8
   * - SS setup inside the engines
     - +94.5
     - +79.6
   * - SS setup, whole design
     - +23.0
     - +4.7
   * - SS hold, whole design (scan shift)
     - +31.5
     - +0.9
   * - FF hold through the engines' ports
     - +9.5
     - +26.0
   * - FF hold, whole design
     - +8.3
     - +9.2
   * - TT setup, whole design
     - +147.6
     - +109.8

In both grades the worst setup path through the engines' ports is a
hand-off hop from an engine's ``hand_valid`` register into a station's
dispatch register, from ``u_p2e`` into station 3 in top-r20 and from
``u_p1e`` into station 2 in top-f11. No register of station 1 is among the
ten worst of these endpoints in top-f11, which end at +81.6 ps. The ten
worst setup endpoints of the whole design lie in the south and north bands
or at station 0's empty flag, on paths from the ports or within the south
band, and none of their paths starts at a station. Flat timing does not
report the hops between stations on their own, so for them you can only
read the whole design's figures.

Latencies
---------

The three fixed latencies of the specification are measured on the final
netlists of each grade by ``make latency_sim_top``, which simulates the
routed netlists with the kit's cell models and counts the cycles between
the registers named below. The 1.1 GHz grade runs with ``GRADE=1100``, at
a ``clk`` period of 0.909 ns.

.. list-table::
   :header-rows: 1

   * - Latency
     - Requirement
     - Specification
     - Measured, 1.0 GHz (top-r20 with engine-r7)
     - Measured, 1.1 GHz (top-f11 with engine-f1)
   * - A final score entering the list to pair 0's exit test on the new
       threshold
     - 7 cycles
     - 6 cycles
     - 6 cycles, over 8 new thresholds
     - 6 cycles, over 8 new thresholds
   * - An exit test, registered, to the next pair's dispatch input register
     - 5 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
   * - A document from the south port into its query's list, through all
       four blocks, without contention
     - 325 cycles
     - 308 cycles
     - 308 cycles (estimate)
     - 308 cycles (estimate)

Both grades give the same cycle counts, and each equals the
specification's and lies within the requirement. The first two run through
the spine's registers alone. The third passes the engines' node and leaf
SRAMs, whose read cycle comes from the project's SRAM model, because the
kit ships no model of these macros, so it is an estimate. Its parts were
3 cycles to pair 0, 77 from pair to pair, 71 from pair 3 to its exit
output register and 3 into the list in both grades, as the specification
counts them. Documents sent in a burst of 40, which the run does not
judge, took 308 to 356 cycles in both grades. The simulation is
cycle-based and carries no timing. The hops' timing comes from the flat
timing in the section above.
