Layout runs
===========

One row a run, newest last. Slack is the flow's own timing at the stage
reached (SS setup, FF hold unless marked), with 5% OCV, a 10% derate on the
SRAMs and the 30 ps and 10 ps uncertainties. Overflow is global routing's,
on real tracks. Runs that decided something have a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Scripts at
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area
   * - engine-l4-p1
     - engine, 4 lanes
     - b2218b6
     - placement
     - +44.5
     - 0
     - +19.2 (ideal clocks)
     -
     -
     - 195.3 x 116.6 um, 46.1%
   * - top-p1
     - top, flat synthesis
     - 2d1a82f
     - placement
     - -969
     - -738
     -
     -
     -
     - 430.7 x 561.6 um
   * - top-p2
     - top, spine kept as modules
     - 2d1a82f with a local synthesis change
     - placement
     - -479
     - -240
     -
     -
     -
     - 430.7 x 561.6 um
   * - engine-r1
     - engine, 5 lanes
     - 4558569
     - GDS
     - +43.7
     - 0
     - +13.2 FF, +36.6 SS
     - 0
     - 0
     - 207.4 x 116.6 um, 47.9%, 30,330 cells

   * - engine-r1 sign-off
     - engine, 5 lanes
     - 4558569
     - sign-off (no function group)
     - +52.1
     - 0
     - -6.1 shift FF
     -
     - 0
     - 16 checks pass, 5 fail (``engine_r1.rst``)
   * - engine-r2
     - engine, 5 lanes
     - f32739f
     - GDS
     - +93.6
     - 0
     - +11.6 FF, +28.2 SS
     - 0
     - 0
     - 200.0 x 121.0 um
   * - top-r1
     - top, spine kept as modules
     - f32739f
     - GDS
     - -36.5 (placed -21.3)
     - -0.175 (placed -0.045)
     - +11.2 FF, +32.5 SS
     - 0
     - 0
     - 440.2 x 579 um (1.3)
   * - top-r2
     - top, spine trunk clock
     - 450eda6
     - GDS
     - -2.9
     - -0.003
     - +18.4 FF, +35.7 SS; shift +9.3 FF
     - 0
     - 0
     - 440.2 x 579 um (1.3)
   * - engine-r3
     - engine, M5 straps every 2.7 um, sink slew bound
     - 5c6306c without the SRAM clock buffers
     - GDS
     - +59.4
     - 0
     - not run
     - 0 (1,123 edges over the derated capacity)
     - 0
     - 200.0 x 121.0 um
   * - engine-r4
     - engine, an own clock buffer for each SRAM
     - 5c6306c
     - GDS
     - +102.9
     - 0
     - +16.4 FF, +31.1 SS
     - 0
     - 0
     - 200.0 x 121.0 um, 46.1% placed
   * - engine-r4 sign-off
     - engine
     - layout at 5c6306c, sign-off run at 5f7e98d
     - whole sign-off
     - +114.2
     - 0
     - +15.4 FF
     -
     - 0
     - 23 checks pass, 5 fail (``signoff_engine_r4.rst``)
   * - top-r3
     - top, engine-r4 views
     - 5c6306c with the sink slew bound and a 10 ps setup margin
     - GDS
     - -39.6
     - -0.216
     - +19.1 FF, +53.1 SS; shift +6.4 FF
     - 0
     - 0
     - 440.2 x 579 um (1.3)
   * - top-r4
     - top, delayed spine root, synthesis budget
     - b708bdf's clock and budget changes
     - GDS
     - -17.2
     - -0.109
     - +18.6 FF, +49.4 SS; shift +10.0 FF
     - 0
     - 0
     - 440.2 x 579 um (1.3)
   * - top-r5
     - top, scan_en setup untimed in the flow, 40 ps margin, hold ECO
     - b708bdf, ECO 35c0d59
     - GDS
     - +65.0 (+80.5 before the ECO)
     - 0
     - +18.9 FF, +51.7 SS; shift +5.8 FF (-1.3 before)
     - 0
     - 0
     - 440.2 x 579 um (1.3)
   * - top-r6
     - top, M6 clear of the mesh, 2.0 um mesh straps, hold ECO with port
       buffers
     - e31fcb9, ECO 307bd0e
     - GDS
     - +62.7
     - 0
     - +18.5 FF, +50.8 SS; shift +7.4 FF, +0.8 SS
     - 0
     - 0
     - 440.2 x 579 um (1.3)

   * - engine-r4 sign-off, second run
     - engine, rebuilt from the committed files
     - 05dbebf
     - whole sign-off
     - +114.2
     - 0
     - +15.4 FF
     -
     - 0
     - SIGNOFF PASS, 27 checks pass (``signoff_engine_r4.rst``)
   * - top-r6 sign-off
     - top, rebuilt, GDS from the project's merge
     - 347cf2c
     - whole sign-off
     - +43.5
     - 0
     - +10.4 FF shift
     -
     - 0
     - 28 checks pass, drc fails on three grid rules (``signoff_top_r6.rst``)

   * - engine-r5
     - engine, clock tree of BUFx8 and larger, latency table to the port
       registers
     - 51f26d5
     - GDS
     - +75.9
     - 0
     - +17.4 FF, +25.7 SS
     -
     - 0
     - 200.0 x 121.0 um
   * - top-r7
     - top on engine-r5, taps balanced to the latency table and trimmed
       after routing at SS and FF
     - 7fc673e
     - GDS and ECO
     - +44.9
     - 0
     - +11.1 FF shift after the ECO
     -
     - 0
     - clock report passes at SS, TT and FF (``clock_ports.rst``)
   * - top-r8
     - top-r7 without delay buffers at the engines' ring_clk pins
     - a8221b5
     - GDS and ECO
     - +50.5
     - 0
     - +18.5 FF, +42.5 SS
     -
     - 0
     - engines' ring registers up to 150.9 ps after the top's mean at SS
   * - engine-r6, top-r9
     - SRAM vias of 72 nm M4, six-row stacks at the top, station 3 queue of
       two, row write free of the core reset, M9 supply pins
     - f65ce54 to fea64da
     - GDS and ECO
     - +94.8 (engine)
     - 0
     - engine +16.0 FF, +36.7 SS; top flat SS shift -4.7 before the second
       ECO pass, +3.5 after
     -
     - 0
     - flat SS func setup +3.7 after the second pass
   * - engine-r7
     - engine-r6 with the router's default seed
     - a949d91
     - GDS
     - +94.5
     - 0
     - +15.8 FF, +36.1 SS
     - 3 edges over, free tracks
     - 0
     - 200.0 x 121.0 um
   * - top-r10
     - top on engine-r7, M5 straps of 0.216 um
     - a949d91
     - GDS and two ECO passes
     - +69.4 before the ECO; flat +20.8
     - 0
     - ECO +6.0 FF shift, +8.4 SS shift; flat +14.7 SS, +8.9 FF
     - 1578 edges over, free tracks
     - 0
     - 440.2 x 578.9 um (1.315); every own check passes
   * - top-r11a
     - top-r10 with every pin placed from the pin table in the floorplan
     - b259a87 with a local change
     - GDS and two ECO passes
     - -13.7 at global routing; -51.5 after the ECO (SS func)
     - -2.108 after the ECO
     - ECO +7.1 FF shift, +13.4 SS shift
     - 6 edges over, free tracks
     - 0
     - stopped: the first placement moved (``top_pins.rst``)
   * - top-r11b
     - pins from the table in the pin step, without regions
     - b259a87 with a local change
     - GDS and two ECO passes
     - +45.8 at global routing; +14.3 after the ECO (SS func)
     - 0
     - +8.1 FF func after the ECO; +13.9 SS shift
     - 21 edges over, free tracks
     - 0
     - stopped: the first placement moved (``top_pins.rst``)
   * - top-r11
     - pins from the table in the pin step, regions kept for the first
       placement
     - b259a87
     - GDS and two ECO passes
     - +69.5 at global routing; +46.2 after the ECO (SS func)
     - 0
     - as top-r10
     - as top-r10
     - 0
     - as top-r10: netlist and SPEF byte-identical, DEF differing in the
       306 pins' status
   * - engine-f1
     - engine, 1.1 GHz grade (clk 0.909 ns)
     - e260fa0
     - GDS
     - +64.7 (flow's mode), +79.6 between registers
     - 0
     - +42.0
     - free tracks
     - 0
     - 47.2% placed, 49.6% routed
   * - top-f1
     - top, 1.1 GHz grade, the 1.0 GHz flow
     - working tree on 1457529
     - GDS and ECO
     - -31.8 at global routing; flat -62.2, 325 endpoints, all port paths
     - -9.07 (flat)
     - +44.9 flat (SS)
     - 7 edges over, free tracks
     - 0
     - 440.2 x 578.9 um
   * - top-f6
     - ECO trims in a session of their own, south_ready copied, port
       buffers at their pins, port hold left to the ECO, hold repaired at
       SS and FF together
     - working tree on 1457529
     - GDS and ECO
     - flat +1.4
     - 0
     - flat +14.5 (SS), +16.8 (FF)
     - 4 edges over, free tracks
     - 0
     - as top-f1
   * - top-f10
     - a 6 ps setup margin in the hold passes, then a pass at SS alone
     - 930bd77
     - GDS and ECO
     - flat +4.7
     - 0
     - flat +0.9 (SS), +9.2 (FF)
     - 4 edges over, free tracks
     - 0
     - as top-f1
   * - top-f11
     - scan ports' hold into the engines repaired with 25 ps of margin
     - 3f38851
     - GDS and ECO
     - flat +4.7; sign-off slack check +3.2
     - 0
     - flat +0.9 (SS), +9.2 (FF); sign-off +9.3
     - 4 edges over, free tracks
     - 0
     - as top-f1
   * - top-r20
     - 1.0 GHz top with top-f11's RTL and scripts
     - 3f38851
     - GDS and ECO
     - flat +23.0
     - 0
     - flat +31.5 (SS), +8.3 (FF)
     - 6 edges over, free tracks
     - 0
     - as top-r10
   * - top-r21
     - 1.0 GHz top, shared extraction, planned ring tree, taps trimmed with sizes
     - da87574, before its commit
     - GDS and ECO
     - sign-off +47.5 (``--only slack``, as top-r23)
     - 0
     - sign-off +6.7
     - 9 edges over, free tracks
     - 0
     - as top-r10
   * - top-r22
     - top-r21's ECO with the taps trimmed to the registers' mean
     - uncommitted
     - ECO, stopped
     - 
     - 
     - 
     - 
     - 
     - foretold 41.2 ps from the mean, stopped
   * - top-r23
     - top-r21's ECO again, at da87574
     - da87574
     - GDS and ECO
     - sign-off +47.5 (``--only slack``)
     - 0
     - sign-off +6.7 (SS, shift)
     - 9 edges over, free tracks
     - 0
     - as top-r10
   * - top-f12
     - 1.1 GHz top, as top-r21
     - da87574, before its commit
     - GDS and ECO
     - sign-off +10.3 (``--only slack``, as top-f14)
     - 0
     - sign-off +1.1
     - 15 edges over, free tracks
     - 0
     - as top-r10
   * - top-f13
     - top-f12's ECO with the taps trimmed to the registers' mean
     - uncommitted
     - ECO, stopped
     - 
     - 
     - 
     - 
     - 
     - foretold 61.1 ps from the mean, stopped
   * - top-f14
     - top-f12's ECO again, at da87574
     - da87574
     - GDS and ECO
     - sign-off +10.3 (``--only slack``)
     - 0
     - sign-off +1.1 (SS, shift)
     - 15 edges over, free tracks
     - 0
     - as top-r10
   * - top-r24
     - top-r23's ECO with gate inputs timed one by one, as the sign-off
     - fabb048
     - GDS and ECO
     - sign-off +47.6 (``--only slack``)
     - 0
     - sign-off +6.3 (SS, shift)
     - 9 edges over, free tracks
     - 0
     - as top-r10
   * - top-f15
     - top-f14's ECO, as top-r24
     - fabb048
     - GDS and ECO
     - sign-off +11.3 (``--only slack``)
     - 0
     - sign-off +6.9 (FF, shift)
     - 15 edges over, free tracks
     - 0
     - as top-r10
   * - engine-r8
     - engine with the ring ports' least delays of -80 ps in and -140 ps
       out
     - f8d2484
     - GDS
     - +68.8 (flow's mode); sign-off +78.7
     - 0
     - sign-off +14.8 (FF)
     - 1,675 edges over, free tracks
     - 0
     - 200.0 x 121.0 um; 5,201 hold buffers (engine-r7: 3,826)
   * - engine-f2
     - engine-f1 with the same least delays
     - f8d2484
     - GDS
     - +66.0 (flow's mode); sign-off +87.8
     - 0
     - sign-off +6.4 (FF, ``ring_in_data[24]``)
     - 327 edges over, free tracks
     - 0
     - as engine-r8; 6,180 hold buffers (engine-f1: 4,100)
   * - top-r25
     - top on engine-r8's views, as top-r24
     - f8d2484
     - GDS and ECO
     - sign-off +35.4
     - 0
     - sign-off +3.8 (FF, shift, ``north_ready``)
     - 16 edges over, free tracks
     - 0
     - as top-r10
   * - top-f16
     - top on engine-f2's views, as top-f15
     - f8d2484
     - GDS and ECO
     - sign-off +7.1
     - 0
     - sign-off +6.0 (FF, shift, ``ring_in_data[26]``)
     - 10 edges over, free tracks
     - 0
     - as top-r10

Release 1.0.1 rebuilt engine-r7 and top-r10 in a clean clone at 8c57749,
whose RTL, constraints and layout scripts are those of a949d91, with the
same sign-off figures to the digit (``release_1_0_1.rst``).
Release 1.0.2 built engine-r7 and top-r11 in a clean clone at 18e1c2f,
again with the same sign-off figures to the digit (``release_1_0_2.rst``).

The 1.1 GHz grade's runs, top-f1 to top-f11, and the 1.0 GHz tops built
on their changes, top-r12 to top-r20, are recorded in ``speed_grade.rst``,
which gives every run's flat figures.

Records: ``lanes.rst`` (engine-l4-p1 and the lane count), ``engine_r1.rst``,
``top_p1.rst``, ``top_r1.rst``, ``engine_r4.rst`` (engine-r3 and engine-r4),
``top_r6.rst`` (top-r3 to top-r6), ``signoff_engine_r4.rst``,
``signoff_top_r6.rst``, ``clock_ports.rst`` (engine-r5 to top-r10),
``fences.rst`` and ``pdn_drc.rst`` (the grid's drc faults), ``top_pins.rst``
(top-r11a to top-r11), ``speed_grade.rst`` (engine-f1, top-f1 to top-f11,
top-r12 to top-r20), ``extraction.rst`` and ``ring_tree.rst`` (top-r21 to
top-r24, top-f12 to top-f15), ``signoff_r24.rst`` (the whole sign-off of
esc_engine and top-r24), ``ring_budgets.rst`` (engine-r8, engine-f2,
top-r25 and top-f16).
