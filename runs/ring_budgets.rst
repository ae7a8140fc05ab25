Engine ring port budgets
========================

The engine's constraints derive its port budgets in their header, and the
sign-off configurations of ``esc_engine`` and ``esc_engine_1100`` hold the
SDC to them. Up to 8af4eb6 the configurations held the ring ports and chain
1 (``ring_in_*``, ``scan_in[1]``, ``ring_out_*``, ``scan_out[1]``) at 450 ps
in and 400 ps out, the first budgets, while the constraints gave 600 ps and
550 ps. The least delays of those ports were the ``clk`` ports' 30 ps in and
0 ps out, derived from a 30 ps skew, although their registers may lie much
further from the mean.

What changed
------------

- The configurations hold the constraints' 600 ps in and 550 ps out
  (b1666c9).
- The least delays of the ring ports and chain 1 are derived from the ring
  targets that ``make clock_report`` holds: every ring register of the top
  and of the engines within 50 ps of the top's ring mean, so the register
  at the far end of a hop lies within 100 ps of the engine's mean arrival.
  No repeater on the hop is counted. The register figures are the extremes
  of the kit's FF tables for DFFHQN and SDFH cells in every Vt, load and
  slew: a clock to output of 22.3 ps at the least (DFFHQNx1, SLVT) and a
  hold time on D of 37.9 ps at the most (DFFHQNx3, SLVT). That gives
  22 - 100 = -78 -> -80 ps in and -(100 + 38) = -138 -> -140 ps out, in both
  modes, in the constraints and in both modes' entries of both
  configurations (f8d2484).
- A first derivation at b1666c9 took the station register's 36 ps and a
  6 ps hold time read from one corner of one table, for -70 ps and -110 ps.
  Its layout was stopped in detailed routing, once the tables' extremes
  were read, and is not used.

Layouts
-------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` in a clean clone at
f8d2484 built the engines again with the new constraints: engine-r8
(1.0 GHz) and engine-f2 (1.1 GHz). Synthesis and the floorplan came out
byte for byte as before; global placement onwards differs. For the
comparison, the layouts of 8af4eb6 (engine-r7 and engine-f1, whose flow
setup slack of +94.5 ps matches the run table) were built again in a
second clone with the same thread count.

.. list-table::
   :header-rows: 1

   * - Engine
     - Hold buffers in the final netlist
     - Flow setup slack at GDS
     - Area after routing
   * - engine-r7 (8af4eb6)
     - 3,826
     - +94.5 ps
     - 11,717 um2, 48%
   * - engine-r8 (f8d2484)
     - 5,201
     - +68.8 ps
     - 11,849 um2, 49%
   * - engine-f1 (8af4eb6)
     - 4,100
     - +52.4 ps
     - 11,992 um2, 50%
   * - engine-f2 (f8d2484)
     - 6,180
     - +66.0 ps
     - 12,142 um2, 50%

Both new engines routed with no router DRC violation, and global routing
left every overflowing edge with free tracks (1,675 edges on engine-r8,
327 on engine-f2).

Engine sign-off
---------------

The same ``make signoff`` ran the whole sign-off of each engine level:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Time, peak memory
   * - esc_engine (engine-r8)
     - SIGNOFF PASS, 28 passed
     - +78.7 ps (release 1.1.1: +102.5 ps)
     - +14.8 ps (release 1.1.1: +16.5 ps)
     - 2,054 s, 23.1 GB
   * - esc_engine_1100 (engine-f2)
     - SIGNOFF PASS, 28 passed
     - +87.8 ps (release 1.1.1: +95.8 ps)
     - +6.4 ps (release 1.1.1: +16.2 ps)
     - 2,263 s, 23.6 GB

The worst hold of engine-f2 is a ring input at the new least delay:
``ring_in_data[24]`` into ``u_ring.g_word[7].stored[24]``, +6.4 ps at FF,
where the flow's repair aims at 20 ps and stopped short of it on this path.
Engine-r8's worst hold is inside the lanes (+14.8 ps, ``stored[18]`` of
lane 2).

Tops
----

The engines' slow Liberty views changed at the ring pins, so the tops'
synthesis, which reads them, gave new netlists, and both tops were laid out
again with the scripts of release 1.1.1: top-r25 (1.0 GHz) and top-f16
(1.1 GHz). Both routed with no router DRC violation (16 and 10 global
routing edges over, all with free tracks).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold
     - Power, IR drop
     - Time, peak memory
   * - powassan_esc (top-r25)
     - SIGNOFF PASS, 29 passed
     - +35.4 ps, ``south_valid`` into ``u_station0/empty_out``
       (top-r24: +47.6 ps)
     - +3.8 ps (FF, shift), ``north_ready`` into ``u_topk/free[1]``
       (top-r24: +6.3 ps)
     - 292.4 mW, 0.72%
     - 2,821 s, 23.9 GB
   * - powassan_esc_1100 (top-f16)
     - SIGNOFF PASS, 29 passed
     - +7.1 ps, ``south_first`` into ``u_station0/empty_out``
       (top-f15: +11.3 ps)
     - +6.0 ps (FF, shift), ``ring_in_data[26]`` into
       ``u_south/port_data[26]`` (top-f15: +6.9 ps)
     - 321.6 mW, 0.79%
     - 2,961 s, 24.3 GB

The mutant draws left release 1.1's survivors: 9, 25, 97, 102 and 107 at
1.0 ns, and 95 as well at 0.909 ns. Every sign-off run's peak memory is
above release 1.1.1's (20.0 to 23.3 GB) and is recorded in
``runs/peak_memory.csv``.

top-r25's hold of +3.8 ps is below the 5 ps that the top's ECO aims at.
The ECO's first hold pass times SS and FF in one session in the flow's
mode, where ``north_ready`` may change at the mean clock arrival as in scan
shift, and it ended at +5.1 ps at worst. With FF alone loaded, the router's
timer reads +3.9 ps on the same path, as the sign-off does (+3.8 ps). The
ECO's later FF pass repairs only the scan paths, so nothing repaired this
one. The README lists it under What is open.

Own checks
----------

In the same ``make signoff``, the own checks passed 7 of 7 in each grade.
The clock report (``make clock_report``, in ``make layout_checks``) holds
the ring targets from which the least delays are derived:

.. list-table::
   :header-rows: 1

   * - Top
     - Ring registers from the top's ring mean, SS / TT / FF
     - Adjacent ring nodes, SS / TT / FF
     - Hold buffers on the ring hops (``make ring_hops``)
   * - top-r25
     - 29.2 / 8.6 / 23.4 ps
     - 14.5 / 2.9 / 12.9 ps
     - 0 of 529
   * - top-f16
     - 25.3 / 16.5 / 29.9 ps
     - 12.9 / 5.3 / 15.9 ps
     - 0 of 554

The hop from P3W to P3E of top-r25 carries no buffer at all, which is why
the derivation counts none.

The hand-off check's sign-off comparison passed 36 of 36 engine items and
58 of 58 top items at 1.0 GHz, and 36 of 36 and 62 of 62 at 1.1 GHz.
Inside the levels the project agrees with the sign-off within 4.2 ps
(engine-r8, hold at SS); at the output ports it reads 0.1 to 101.5 ps
worse. The stand-alone SDCs gave no negative slack in any of the 12 mode,
corner and level cases of each grade.

Flat budgets
------------

``make budget_slack`` and ``make budget_slack GRADE=1100``, run by hand on
the same build afterwards, time the top flat with the engines' routed
netlists and parasitics, and report each group's budgets as the engine's
constraints resolve them and its worst slack through the engines' pins.
Every group passed at SS and FF in both modes. The ring groups read the
new least delays (-80.0 and -140.0 ps) and hold slacks far above them:

.. list-table::
   :header-rows: 1

   * - Group
     - top-r25: setup (SS, func), least hold
     - top-f16: setup (SS, func), least hold
   * - Ring in
     - +2,798.8 ps, +110.6 ps (FF, shift)
     - +3,018.0 ps, +97.5 ps (FF, shift)
   * - Ring out
     - +2,798.8 ps, +202.5 ps (FF, func)
     - +3,018.0 ps, +190.4 ps (FF, func)

The integration notes (Engine budgets) give every group.

Commands
--------

On the 15-core, 48 GB machine, in a clean clone at f8d2484 with an empty
``build/``::

    make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record
    make budget_slack
    make budget_slack GRADE=1100
    make engine_place_check engine_pictures top_pictures
    make engine_place_check engine_pictures top_pictures GRADE=1100

The 1.0 GHz grade's steps ended with exit 0 after 5,876 s and the 1.1 GHz
grade's after 8,855 s; the engines' sign-off runs went side by side and
the tops' in turn, as their recorded peaks allowed. ``runs/signoff.csv``
and ``runs/peak_memory.csv`` hold the figures and peaks that the runs
recorded. The comparison layouts of 8af4eb6 were built with ``make
engine_views top_eco`` for each grade in a second clone.
