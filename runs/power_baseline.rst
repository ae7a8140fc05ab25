Power baseline, release 1.1
===========================

This record gives the power of all four levels as the sign-off measured it
in the release runs of release 1.1 (``signoff run --release``, sign-off
1.6d, on the clean-clone build of 832ab64, described in the record
"Release 1.1 (832ab64): both grades", section Release bars). Take it as
the reference when you change anything that moves power. Every figure
below comes from those four runs, from each level's ``report.json`` and
the per-instance table ``power/instances.tsv``.

Workload and corner
-------------------

The sign-off's power check runs the testbench on the final netlist with
extracted parasitics and reads the activity of every pin. All four runs
used the same tests, in the functional mode at the TT corner (the kit's TT
Liberty files at 0.7 V and 25 C, and TT parasitics). The check's items
read "291.8 mW on the run test=workload,random,tags,exits, mode func,
corner TT" and "100 % (at least 95), of 144379 pins" for the 1.0 GHz top,
whose run printed::

    PASS  power        4 of 4 items passed, 589 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each esc_engine counts with the 35.25 mW of its own run

The engine's run printed the same first note and this one::

            note: the power of fakeram7_64x256, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The 1.1 GHz levels ran the same tests with ``period_ns=0.909``. ``ring_clk``
ran at 5 ns in both grades. The testbench ended as follows::

    Done at 76842 ns: 1240 documents, 57 lists, 922 records, 0 stray beats discarded, 0 mismatches
    Done at 75702 ns: 1246 documents, 60 lists, 938 records, 0 stray beats discarded, 0 mismatches

The activity covers the whole run, from time zero to its end, because the
simulator was started without a time window. The power figure is
therefore the mean over 76,842.8 ns at 1.0 GHz and 75,702.8 ns at
1.1 GHz, and it equals ``workload_energy_nj`` divided by ``workload_ns`` in
every level. Note that the table load takes the first 53,901 ns (70% of
the 1.0 GHz run), and the sustained workload window of the bench figures
(54,590 to 56,766 ns) is under 3% of it.

At the engine levels the testbench is the top's, with the engine's netlist
in each of the eight engine places (``u_p0w`` to ``u_p3e``). The top
levels do not compute the engines' cells again. Each engine counts as a
macro with the total of its own level's run.

Reading the figures
-------------------

The sign-off gives two splits of the same total. Internal, switching and
leakage power are the Liberty power of the cells and macros in the
instance table. Clock, sequential, combinational and macro power add up
to the total. The instance table and the cell groups in
``power/clocks.log`` reproduce the clock, sequential and combinational
figures to 0.1 uW at all four levels.

At the engines, macro power is the Liberty power of the seven SRAMs plus
the allowance that the sign-off limits add to each SRAM instance (2.5 mW
for each ``fakeram7_64x256`` and 0.4 mW for each ``fakeram7_64x28`` at
1.0 GHz, 2.75 and 0.44 mW at 1.1 GHz). The allowance (11.20 and 12.32 mW)
is in no internal, switching or leakage figure, so those three add up to
68% of the engine's total. At the tops, macro power is the eight engines,
which the internal, switching and leakage figures leave out, so those
three add up to the top's own cells, as clock, sequential and
combinational power do.

Engines
-------

.. list-table:: Engine power in the release runs (mW and share of the total)
   :header-rows: 1

   * - Figure
     - esc_engine
     - Share
     - esc_engine_1100
     - Share
   * - Total
     - 35.246
     - 100%
     - 39.034
     - 100%
   * - Internal
     - 21.546
     - 61.13%
     - 23.873
     - 61.16%
   * - Switching
     - 1.581
     - 4.49%
     - 1.895
     - 4.86%
   * - Leakage
     - 0.920
     - 2.61%
     - 0.945
     - 2.42%
   * - Clock
     - 1.450
     - 4.11%
     - 1.666
     - 4.27%
   * - Sequential
     - 2.065
     - 5.86%
     - 2.215
     - 5.67%
   * - Combinational
     - 0.690
     - 1.96%
     - 1.126
     - 2.89%
   * - Macro
     - 31.042
     - 88.07%
     - 34.026
     - 87.17%
   * - Pad
     - 0
     - 0%
     - 0
     - 0%

The SRAMs dominate. Their Liberty power is 19.84 mW at 1.0 GHz (18.83
internal, 0.11 switching, 0.90 leakage) and 21.71 mW at 1.1 GHz. Each
instance has the same internal power, 2.690 mW at 1.0 GHz and 2.959 mW at
1.1 GHz, for both sizes. It scales with the clock frequency, which
suggests that the SRAM models charge it per clock cycle rather than per
access. The engine's own cells take 4.20 and 5.01 mW, of
which the flip-flops (6,349 ``SDFHx1`` cells at 1.0 GHz) take 2.02 mW and
the clock tree 1.45 mW. The engine's instance table is flat apart from the
register names, so it gives no split by lane or by stage.

.. list-table:: Largest instances of the engines (mW with the SRAM allowance, share of the total)
   :header-rows: 1

   * - Rank
     - esc_engine
     - mW
     - Share
     - esc_engine_1100
     - mW
     - Share
   * - 1 to 4
     - ``g_leaf[0..3].u_sram.u_macro`` (``fakeram7_64x256``)
     - 5.331 to 5.334 each
     - 15.12 to 15.13% each
     - the same four
     - 5.850 to 5.856 each
     - 14.99 to 15.00% each
   * - 5 to 7
     - ``g_node[0..2].u_sram.u_macro`` (``fakeram7_64x28``)
     - 3.236 to 3.238 each
     - 9.18 to 9.19% each
     - the same three
     - 3.536 each
     - 9.06% each
   * - 8
     - ``clkbuf_8_3__f_clk``
     - 0.023
     - 0.06%
     - ``clkbuf_leaf_1_clk``
     - 0.026
     - 0.07%
   * - 9
     - ``clkbuf_sram_1``
     - 0.023
     - 0.06%
     - ``clkbuf_sram_6``
     - 0.022
     - 0.06%
   * - 10
     - ``clkbuf_9_2__f_clk``
     - 0.022
     - 0.06%
     - ``clkbuf_sram_5``
     - 0.021
     - 0.05%

Without the allowance, each SRAM reads 2.83 mW at 1.0 GHz and 3.10 mW at
1.1 GHz in the instance table.

Tops
----

.. list-table:: Top power in the release runs (mW and share of the total)
   :header-rows: 1

   * - Figure
     - powassan_esc
     - Share
     - powassan_esc_1100
     - Share
   * - Total
     - 291.813
     - 100%
     - 323.101
     - 100%
   * - Internal
     - 7.471
     - 2.56%
     - 8.288
     - 2.57%
   * - Switching
     - 2.301
     - 0.79%
     - 2.489
     - 0.77%
   * - Leakage
     - 0.069
     - 0.02%
     - 0.056
     - 0.02%
   * - Clock
     - 3.603
     - 1.23%
     - 4.020
     - 1.24%
   * - Sequential
     - 5.663
     - 1.94%
     - 6.235
     - 1.93%
   * - Combinational
     - 0.575
     - 0.20%
     - 0.578
     - 0.18%
   * - Macro (eight engines)
     - 281.972
     - 96.63%
     - 312.268
     - 96.65%
   * - Pad
     - 0
     - 0%
     - 0
     - 0%

The instance table keeps the spine modules' hierarchy, so the top's power
can be grouped as below. The clock trees are all top-level cells, and
every register of the spine modules falls in the sequential group.

.. list-table:: Top power by group (mW and share of the total)
   :header-rows: 1

   * - Group
     - Cells
     - powassan_esc
     - Share
     - powassan_esc_1100
     - Share
   * - Each engine, ``u_p0w`` to ``u_p3e``
     - 1 each
     - 35.246 each
     - 12.08% each
     - 39.034 each
     - 12.08% each
   * - ``u_topk``
     - 17,949
     - 3.339
     - 1.14%
     - 3.637
     - 1.13%
   * - ``u_station1``
     - 2,019
     - 0.560
     - 0.19%
     - 0.614
     - 0.19%
   * - ``u_station2``
     - 1,916
     - 0.524
     - 0.18%
     - 0.580
     - 0.18%
   * - ``u_south``
     - 1,649
     - 0.487
     - 0.17%
     - 0.536
     - 0.17%
   * - ``u_station3``
     - 1,328
     - 0.479
     - 0.16%
     - 0.533
     - 0.16%
   * - ``u_station0``
     - 1,518
     - 0.466
     - 0.16%
     - 0.511
     - 0.16%
   * - ``u_north``
     - 786
     - 0.153
     - 0.05%
     - 0.168
     - 0.05%
   * - Top-level clock trees
     - 401
     - 3.603
     - 1.23%
     - 4.020
     - 1.24%
   * - Other top-level cells (port, hold and slew buffers)
     - 199,733 with fill, tap and decap cells
     - 0.229
     - 0.08%
     - 0.235
     - 0.07%

Cell counts are those of ``powassan_esc``. Of the clock trees at
1.0 GHz, the ``clk`` tap into the north band (123 buffers, feeding
``u_topk`` and ``u_north``) takes 1.59 mW, each other tap 0.30 to 0.42 mW,
the spine and trunk 0.22 mW and ``ring_clk`` 0.08 mW. Counting the engines
as instances, the ten largest instances of each top are the eight engines
and two clock buffers of about 0.025 mW (0.008 to 0.009%), at 1.0 GHz
``clkbuf_3_6__f_clk_tap_north_net`` and
``clkbuf_leaf_4_clk_tap_pair2_net``. Every one of the top's
ten largest standard cells is a ``clk`` tree buffer of 0.023 to 0.027 mW.

Between the grades
------------------

The 1.1 GHz levels draw 10.7% more than the 1.0 GHz levels (engine and
top alike), against a clock 10.0% faster. The SRAMs' Liberty internal
power and their allowances rise by 10.0%. The engine's own cells
rise by 19% (4.20 to 5.01 mW), most of it combinational (0.69 to
1.13 mW) in a netlist synthesized for the shorter period. The top's own
cells rise by 10.1% (9.84 to 10.83 mW).

Against the recorded figures
----------------------------

Every recorded figure of these four levels in ``runs/signoff.csv`` (18
for each engine, 19 for each top), which the ``make signoff`` runs of the
same build wrote, equals the release run's ``report.json`` to
the six significant digits of the file, power included (35.2465, 39.0335,
291.813 and 323.101 mW). Of the power figures, only ``power_mw`` is
recorded and held by the record check, within 2%::

    power_mw: 291.81, recorded as 291.81 (within 5.84)

The breakdown in this record is therefore not held by any check.

What the reports do not give
----------------------------

- The power of each engine under the top's own activity. Each engine
  counts at its own level's total, so the eight are equal by
  construction.
- How the engine level's activity is taken from the eight engine places
  of the testbench. The simulator's log lists all eight and nothing more.
- The internal, switching and leakage split of the SRAM allowance, and
  any SRAM power beyond Liberty and the allowance. The sign-off calls the
  engine's power and IR drop estimates for this reason.
- Glitch power, power at SS or FF, and the power of any phase of the run
  on its own (the sustained workload alone, for example).
- A split of the engine's own cells by lane or block.
