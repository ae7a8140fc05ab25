Top sign-off (top-r6)
=====================

The whole sign-off of the routed top of top-r6 (layout at e31fcb9, hold ECO
with port buffers at 307bd0e), on the views of engine-r4.

First runs
----------

The first whole run, in the session that routed top-r6, was stopped near its
end. Slack (36 of 36), clocks, equiv, bench, grid, routing, parasitics and
corners passed. It failed structure (the constant ``north_data[0]``, since
listed under ``[[allow]]``), design (a station assertion among the tool
switches), electrical (the ECO's port buffers, since placed by the ECO),
crossings (entries since added), gatesim (the bench's power-up, mended in
825c109) and lvs (the top's GDS held an engine GDS of another run).

Both levels were then built again from the committed files on a new machine
(make engine_views and make top_eco, 2 minutes each), with the same timing in
the flow's reports (engine +102.94 ps, top ECO hold +7.4 ps at FF shift). A
run on that build failed lvs::

    FAIL  lvs          1 of 3 items passed
          fail gds/cells: esc_engine is not drawn as in its library

The stock GDS merge adds every file's cells to those of the same name that
it already holds. The engine's GDS carries its own copy of each standard
cell and of its DEF's vias, so the top's GDS drew 204 shared cells twice,
and drew the top's via ``VIA45_1_2_58_58`` (M5 enclosure 60 nm) and the
engine's via of that name (54 nm) as one shape in both levels. The top's
final GDS now comes from the project's merge (``flow/common/merge_gds.py``,
a81cbe6), which keeps a cell once when a later file draws it the same,
renames the top's via, and stops on any other difference. Its output drew
the engine's 219 cells exactly as the engine's GDS does, and lvs then passed
(7 of 7). The gate-level and activity runs of both levels passed once the
bench took the scan outputs at the clock edges (05dbebf, see
``signoff_engine_r4.rst``).

Whole run
---------

On four cores at 347cf2c, with an empty pending list, after the engine's
whole run had passed (the engine's record), in 76 minutes::

    PASS  lock, design, size, structure, placement, equiv, crossings,
          bench, parasitics, electrical, slack, corners, coverage, grid,
          lvs, constrained, exceptions, clocks, sdc, macros, rtl, power,
          gatesim, routing, ir, mutants, levels, goals
    FAIL  drc          3 of 6 items passed, 4541 s
          rule/M4.W.3: 13497 markers
          rule/M6.W.2: 5290 markers
          rule/V7.M7.EN.1: 913 markers
          the deck ran on 522 of the die's 2610 windows
    SIGNOFF FAIL powassan_esc: 28 passed; failed: drc
    figures: setup_slack_ns=0.043471 hold_slack_ns=0.010404 (FF, shift)
             power_mw=291.26 (macros 281.42) ir_drop_pct=0.662
             clock_slew_ps=26.215 port_skew_ns=0.078
             lines 100%, branches 100%, mutants 93.3%, control 80%

The three rules are drawn by the power grids:

- M4.W.3: every marker lies inside an engine, on the engine's M4 to M5 grid
  vias (``via4_5_216_96_2_1_250_58``), whose M4 is 96 nm tall, four times
  the minimum width. The engine's own drc run passed on the same GDS, so
  the rule was not judged there.
- M6.W.2: the top's M6 to M7 via arrays (``via6_7_120_2000_25_1_78_78``)
  and the M6 under them are 1.926 um tall, above the 640 nm limit.
- V7.M7.EN.1: the top's M7 to M8 via arrays
  (``via7_8_120_2000_26_1_78_78``) leave the cuts without 11 nm of M7 on
  two opposite sides.

The earlier runs' drc, on 55 of 273 windows of the old GDS, drew none of
these. All three are listed in ``signoff/pending``. A drc run alone
with those rows (``--only drc``, ten cores, 26 minutes) drew the same 522
windows and markers::

    OPEN  drc          3 of 6 items passed, 1536 s
    SIGNOFF PARTIAL powassan_esc (not signed off): 0 passed; open: drc

The fix is in the two grids' via settings, followed by a new layout of both levels.

Six mutants survived at the top (0, 26, 95, 97, 102 and 107 of its draw).
A build of the mutant bench for each showed logs equal to those without a
mutant on all four runs. Each change was traced to a register that is
written before it is read, or to a queue entry that the stations never
fill (station 1 and station 3 queues peaked at two entries). They stay as
survivors.
