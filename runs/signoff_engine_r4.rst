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

Second run
----------

The build was made again from the committed files on a new machine (make
engine_views, 2 minutes), and gave the same routed engine (setup +102.94 ps
at SS in the flow's final report, as before). Two faults were found and
mended before the engine's second whole sign-off:

- The gate-level and activity runs stopped at time 0 because the bench
  drove the top's scan outputs straight into its port bundle. In the routed
  netlists they follow the chains' last registers, and the simulator's
  trigger for that interface member fired on every pass (seen in a build of
  the bench with the simulator's debug checks, 100 passes on
  ``esc_bench_if.scan_out``). The bundle now takes them at the clock edges
  (05dbebf).
- The top's GDS drew the engine's shared cells twice (see
  ``signoff_top_r6.rst``). This does not touch the engine's own GDS.

The second run, on four cores at 05dbebf, with the pending list still
holding the old rows (each then noted as unused), took 41 minutes::

    PASS  lock, design, size, structure, crossings, lvs, coverage, equiv,
          grid, bench, placement, electrical, parasitics, slack, corners,
          rtl, constrained, exceptions, clocks, sdc, routing, macros,
          power, gatesim, ir, drc, mutants
    N/A   frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esc_engine: 27 passed
    figures: setup_slack_ns=0.114169 hold_slack_ns=0.015364
             power_mw=35.18 (macros 31.03) ir_drop_pct=0.299
             clock_slew_ps=30.205 port_skew_ns=0.036 drc_violations=0
             lines 100%, branches 100%, mutants 96.7%, control 85%

Four mutants survived: a constant of the lane's buffer request
(``select_count == 6'd54``), the engine's hand-off start as the condition
of ``hand_id``, the clock gate's reset term, and the exit buffer's
``stream_done`` as the condition of its return to FREE.
