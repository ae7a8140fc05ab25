Top to GDS (top-r1)
===================

The engine was reshaped from 207.36 x 116.64 um to 200.016 x 120.96 um (56
rows) at the same area and 46% utilization, so that the top is 440.208 x
578.880 um, 1.315 times as tall as it is wide, with channels of 10.8 um
between pairs. The reshaped engine (engine-r2) routed with 0 violations and
+93.6 ps of setup at SS, +11.6 ps of hold at FF.

The top was synthesized with the spine units kept as modules and the
engine's own slow Liberty, placed with the stations fenced at their pairs'
mid-heights, its two spine chains stitched, and taken through the clock
tree, routing and GDS. The flow's own timing at SS in the functional mode::

    placed        worst slack -21.3 ps, TNS -45.3 ps
    clock tree    worst slack -52.9 ps, TNS -98.3 ps
    global route  worst slack -71.4 ps, TNS -837.4 ps
    routed        worst slack -36.5 ps, TNS -175.4 ps; hold +32.5 SS, +11.2 FF
    shift mode    setup +415.0 ps routed, hold +8.1 ps at FF

The three worst routed paths::

    -36.5  u_north/threshold_out[9]  ->  u_station2/g_test.limit[19]
    -31.0  south_first (input, 500 ps)  ->  u_station0/empty_out
    -25.0  u_north/ring_out_data[27]  ->  ring_out_data[27] (output, 2.2 ns on ring_clk)

The placement meets the target of 50 ps of the period. After routing, the
threshold still crosses about 130 um from the north band's output register
to station 2 and then subtracts BOUND before its register, and the south
input budget of 500 ps leaves the input stage's empty status too little of
the cycle. Global routing ended with 79 tracks over capacity on 76 gcell
edges, and the detailed router with 0 violations.

Not run: the top's whole sign-off, flat timing across both levels, the
latencies on the final netlist, IR drop at the top, and an ECO for the last
setup paths.

Second routed top (top-r2)
--------------------------

The clock tree builder alone clocked the north band about 300 ps after the
south band, and the routed paths above came from that spread and from the
engines' published latency of about 404 ps. The tree is now a trunk up the
spine with one tap for each register group and each pair of engines, each tap
delayed until the spine's registers meet the engines' pins plus their
published latency. Registers on ``clk`` then arrive 721 to 759 ps after the
clock pin at SS, and port registers lie within -2 and +26 ps of the mean.
Scripts at 450eda6::

    routed SS func   setup -2.9 ps (TNS -2.9 ps), hold +35.7 ps
    routed SS shift  setup +413 ps, hold +24.5 ps
    routed FF func   setup +217 ps, hold +18.4 ps
    routed FF shift  setup +458 ps, hold +9.3 ps
    global route     no overflow on real tracks; detailed route 0 violations
    worst path       u_north/record[37]: rank -> list read -> record register

The one miss is an RTL path in the north band's streamer, which reads a list
entry by rank and registers the record in one cycle. It is left for the RTL
or an ECO on the routed database. Sign-off has not been run on this layout.
