Engine sign-off (engine-r4)
===========================

The whole sign-off of the routed engine of engine-r4 (layout at 5c6306c,
sign-off settings at 5f7e98d), with four cores, took about 60 minutes::

    PASS  placement, size, structure, design, grid, equiv, lvs, crossings,
          macros, parasitics, electrical, slack, corners, bench, routing,
          coverage, rtl, exceptions, constrained, sdc, drc, mutants, lock
    FAIL  clocks       fail pending/slew/*: nothing fails under the pending
                       row esc_engine:clocks:slew/*: remove the row
    FAIL  gatesim      0 of 8 items passed: station 0 beat for a lane that
                       does not exist (esc_station.sv:644), at 1000 ps on
                       every seed, on the synthesized and the final netlist
    ERROR power, ir    the workload fails on the final netlist: a loop with
                       no delay oscillates (DIDNOTCONVERGE)
    ERROR record       runs/signoff.csv has no row for esc_engine
    figures: setup_slack_ns=0.11417 hold_slack_ns=0.015364
             clock_slew_ps=30.205 port_skew_ns=0.036 clock_latency_ns=0.351
             lines 100%, branches 100%, mutants 96.7% (29 of 30),
             control mutants 85% (17 of 20), drc_violations=0

The clock slew of engine-r1 (111 ps on 45 pins) is gone, so its pending row
was removed. The gate-level runs start every register at random, and the
RTL's protocol checks in the stations ran on the stations' randomly started
reset registers and on the engine netlist's random outputs at the first
edge; the checks now wait until a reset has held their unit for 16 cycles
(a9d78b3), which leaves the synthesized netlists byte-identical. The power
and ir checks could not run, because the workload did not converge on the
final netlist at time 0, also from all-zero registers; the clock gates'
latch, modelled from Liberty, is the only loop-like element in the engine's
netlist, and a model of the clock gate of the project's own is being tried.
Sign-off's ir figure of the engine is therefore not measured on this
layout; the project's split script reads 0.17% on VDD and 0.16% on VSS inside
the engine (estimate).
