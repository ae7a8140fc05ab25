The 1.1 GHz grade (engine-f1, top-f1 to top-f11, top-r12 to top-r20)
=====================================================================

The 1.1 GHz grade runs ``clk`` at 0.909 ns with everything else as in the
1.0 GHz grade. The levels are ``esc_engine_1100`` and ``powassan_esc_1100``,
built with ``GRADE=1100`` into ``build/esc_engine_1100/`` and
``build/powassan_esc_1100/``. Every run below was made on this machine
with ``FLOW_THREADS=8``. Runs engine-f1 to top-f9 and top-r12 to top-r18
ran from working trees on 1457529 that held the changes as they were made;
top-f10 and top-r19 are the layouts of the scripts committed at 930bd77,
and top-f11 and top-r20, the final ones, of 3f38851.
Flat timing is ``make flat_timing`` with the engines' routed netlists and
parasitics (SS and TT in the functional mode, SS and FF hold in scan
shift, which is the tighter mode for hold).

The 1.0 GHz constraints with the period taken from the level
------------------------------------------------------------

The constraints now read the core period from ``CORE_PERIOD``. With it at
1000 ps, the engine (engine-r7 again) came out with a final netlist, DEF and
slow Liberty view byte-identical to release 1.0.2's, and the top (top-r11
again) with a final netlist and SPEF byte-identical to release 1.0.2's.

engine-f1
---------

The engine at 0.909 ns, with the flow unchanged: routed with no violation,
SS setup +64.7 ps in the flow's own mode (from ``scan_en``), +79.6 ps
between registers, FF hold +42.0 ps. The mean clock arrival at its port
registers is 386.6 ps at SS (20 ps slew), against 372.3 ps in engine-r7.
Synthesis at 0.909 ns gave 10,604 um2 of cells against 10,364 um2 at
1.0 ns, and the placed utilization is 47.2% against 46.2%, outside the
1.0 GHz grade's window of 46 +/- 1%. The routed engine reads 49.6%
(11,992 um2) against 48.4%. The specification (Floorplan) gives the
1.1 GHz window of 47 +/- 1% and its derivation; ``make engine_place_check
GRADE=1100`` passes on engine-f1.

The top at 0.909 ns
-------------------

.. list-table:: Flat timing of the 1.1 GHz top (ps)
   :header-rows: 1

   * - Run
     - Change
     - SS setup
     - Endpoints below 0
     - SS hold
     - FF hold
   * - top-f1
     - none (the 1.0 GHz flow)
     - -62.2
     - 325
     - +44.9 (func)
     - met
   * - top-f2
     - the ECO trims the taps in a session of its own
     - -57.8
     - 7
     - +16.3
     - +9.0
   * - top-f3
     - RTL: a copy of the ``south_ready`` register; port buffers at their
       pins
     - -49.0
     - 5
     - +13.4
     - +16.8
   * - top-f4
     - the flow leaves the ports' hold to the ECO
     - -13.0
     - 6
     - +5.9
     - -8.7
   * - top-f5
     - ECO hold passes in the flow's mode, one corner a session
     - -15.0
     - 4
     - +15.9
     - +16.6
   * - top-f6
     - ECO hold pass at SS and FF together
     - +1.4
     - 0
     - +14.5
     - +16.8
   * - top-f7
     - ECO hold passes keep 12 ps of setup
     - -18.9
     - 1
     - -6.7
     - +16.8
   * - top-f8
     - port margins of the ECO taken out; flat timing's port reference
     - +9.1
     - 0
     - -1.5
     - +9.1
   * - top-f9
     - setup margin 6 ps
     - +4.7
     - 0
     - -1.5
     - +9.2
   * - top-f10
     - a pass at SS alone after the pass at both corners
     - +4.7
     - 0
     - +0.9
     - +9.2

top-f1 missed setup on 325 endpoints, all of them port paths: the south
inputs into the input FIFO (``south_data`` and ``south_id`` into
``head_data`` and ``tail_data``, down to -62.2 ps), ``south_ready`` (-58.2
ps), ``north_ready`` into the records and lists (-47.5 ps) and
``north_data`` (-13.7 ps). The paths inside the spine and across the
engines' borders met (+30.6 ps and +79.6 ps), so the station 1 dispatch
register, about -28 ps by the plan's estimate, did not miss. The port
paths carried hold buffers that the routed top did not need:
``south_data[81]`` passed seven buffers, about 240 ps at SS, and still had
65.7 ps of hold slack at FF. Five of them came from the ECO's FF pass, which
repaired hold on tap trims that were not yet routed or extracted, and 1,122
hold buffers went in there. ``south_ready``'s register also drove the
beat count through an inverter of fanout 5, and its output buffer stood
21 um from the pin at the edge of the full south band.
``north_data[5]``'s buffer stood 65 um from its pin, at the place that
the first placement gave it before the pin table placed the pins, with
three more buffers on the way back.

The changes, in order:

- top-f2: the ECO trims the taps in a session of its own and repairs hold
  only once the trims are routed. The misses fell to 7 endpoints.
- top-f3: ``south_ready`` is registered twice, its own register driving
  only the pin and a copy, ``ready_take``, the beat count; the counts, the
  ready and the empty flag are worked out for a beat pushed and for none,
  and ``south_valid`` and ``south_first`` only choose between them. The
  layout puts each port's buffer at its pin after global placement.
- top-f4: the flow's repair no longer fixes the ports' hold, on estimated
  taps and with the engines' 20 ps margin; the ECO does it on the routed
  top. ``south_ready`` then met setup, but the ECO's shift-mode passes,
  whose clock is 10 ns, put three hold buffers on ``south_valid`` that
  missed setup at SS by 13 ps.
- top-f5 and top-f6: the ECO repairs hold in the flow's own mode, which
  times setup at the functional clock, so that no hold buffer breaks
  setup at its corner. One corner a session, FF's buffers on
  ``north_ready`` still took 27.7 ps of SS setup on the 1.0 GHz top
  (top-r14); with SS and FF in one session (top-f6), setup met at SS with
  +1.4 ps.
- top-f7 and top-f8: with 12 ps of setup kept by the hold passes, flat
  timing read ``south_ready`` 37 ps worse at SS than the views did
  (-18.9 against +18.5 ps). The flat run took the mean clock arrival of
  every register, the engines' 48,000 included, and its reference register
  nearest that mean was an engine register, whose clock path shares only
  the trunk with the port registers. Flat timing now counts the port
  budgets from the mean at the top's own registers, as the views' timing
  and the sign-off do, with a reference register of the top (the two means
  differ by 1.2 ps at SS). The ECO's extra port margins, set for the old
  reference, were taken out.
- top-f9 and top-f10: with a 6 ps setup margin, the pass at both corners
  still left ``south_valid``'s paths to the ready 1.5 ps short of hold at
  SS (RSZ-0064); a pass at SS alone then placed one buffer on that branch.

top-f10 meets flat timing at every corner and mode: ``make
flat_timing_all GRADE=1100`` passed 40 rows, with SS setup +4.7 ps (into
``tail_data``), SS hold +0.9 ps (``south_valid`` into ``south_ready``), FF
hold +9.2 ps and TT setup +109.8 ps. The engines' boundary paths keep
+44.8 ps at SS.

top-f11
-------

A sign-off run of top-f10 (``make signoff_top GRADE=1100``, stopped once
its timing had been read) failed hold in scan shift at FF on five scan
inputs into the engines of pairs 2 and 3, by up to 5.9 ps (``scan_in[13]``
into ``u_p3w``), where the ECO's session read +13.7 ps:

::

    fail hold/shift/FF: -0.005863 ns (at least 0), scan_in[13] to u_p3w/scan_in[1]; 5 of 16217 endpoints miss

The sign-off's extraction put pair 3's ``ring_clk`` pin 19 ps later at FF
(253.6 against 234.8 ps). The ECO's shift passes had also left the scan
inputs into the engines untimed, since they false-pathed the data pins of
every register and the engines' views count as registers. In top-f11 the
shift passes keep the engines' pins and give the scan ports 25 ps more hold
margin. The FF pass placed 13 hold buffers, ``scan_in[13]`` into ``u_p3w``
reads +38.7 ps at FF, and ``signoff run signoff/powassan_esc_1100.toml
--only slack`` then passed all 36 items with setup +3.2 ps and hold
+9.3 ps. Flat timing gave top-f10's figures again. The 1.0 GHz top built
with the same ECO is top-r20, whose flat figures are top-r19's.

The 1.0 GHz top on the same changes
-----------------------------------

The RTL and the layout changes are shared, so the 1.0 GHz top was built
with each of them too.

.. list-table:: Flat timing of the 1.0 GHz top (ps)
   :header-rows: 1

   * - Run
     - As
     - SS setup
     - SS hold
     - FF hold
   * - top-r11
     - release 1.0.2
     - +20.8
     - +14.7
     - +8.9
   * - top-r12
     - top-f3
     - +18.3
     - +12.5
     - +8.3
   * - top-r13
     - top-f4
     - +12.9
     - met
     - -1.4 (``ring_in_data`` into ``port_data``)
   * - top-r14
     - top-f5
     - -20.7 (``north_ready``)
     - +12.4
     - +7.1
   * - top-r15
     - top-f6
     - +14.7
     - +29.0
     - +8.3
   * - top-r19
     - top-f10
     - +23.0
     - +31.5
     - +8.3

Runs up to top-f7 and top-r15 were timed with the old port reference, the
register nearest the mean of every register; top-f8 on, and top-r19, with
the top's own registers' mean (top-f7 read -18.9 ps at SS with the old
reference and +12.5 ps with the new one, the views' figure).

top-r19 passed ``make flat_timing_all`` (40 rows); its TT setup is
+147.6 ps. Runs top-r16 to top-r18 repeat top-f7 to top-f9 on the 1.0 GHz
top, where the hold passes found no conflict with setup: top-r17 and
top-r18 gave top-r19's figures.
