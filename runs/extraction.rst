Parasitics against the sign-off's
=================================

The sign-off put the engines' ring_clk pins of pair 3 19 ps later at FF on
top-f10 than the top's ECO did, and five scan inputs into the engines
missed hold by up to 5.9 ps where the ECO and flat timing read +13.7 ps.
The 1.0 GHz top ended release 1.1 at +1.1 ps of hold at FF, and the
1.1 GHz top at +3.2 ps of setup at SS.

Cause
-----

Every step of the flow timed the layouts on the router's own extraction
(``extract_parasitics`` in the layout session, with the platform's rules
file and model 0). The sign-off extracts afresh with OpenROAD's extractor,
from the same rules file and model, with the kit's via resistances
(``signoff help timing``, corners and parasitics). The via resistances were
not the difference: the flow's databases already held the kit's values
(17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8),
since every session read a library before the platform's RC script. Note
that a session that sources that script before any library gets via
resistances a thousand times too small, which cut the total resistance of
the top by 40% in a trial; the shared script below refuses that case.

The difference is the extractor. On the routed top of release 1.1 the
router's extraction gave 8.2% more capacitance on ordinary nets and
1.4% less resistance than the sign-off's, and on single clock trunk nets
from 14.2% less (``clk_trunk_30_net``, 14.15 against 16.48 fF) to 14.6%
more. The router's later extraction versions came no nearer (70.67 pF
against 66.69 pF in all, where the current one gave 72.18 pF). OpenROAD's
extractor, run on the routed top's DEF with the kit's via resistances,
reproduced the sign-off's SPEF of the same layout exactly: every net's
total capacitance and resistance equal, in 20 s on 4 threads.

Net by net
----------

``scripts/spef_compare.py`` compares each SPEF with the sign-off's, by class
of net, on the release 1.1 layouts (signoff 1.6d, clean-clone build of
832ab64; the sign-off's SPEF of its ``--release`` run). "router" is the
flow's SPEF of release 1.1, "shared" the shared extraction's of the same DEF.

1.0 GHz top:

.. list-table::
   :header-rows: 1

   * - SPEF
     - Nets
     - Count
     - C against sign-off
     - R against sign-off
     - Net C, 10th to 90th percentile
     - Worst net C
   * - router
     - clock tree
     - 279
     - +13.5%
     - -2.1%
     - +5.8% to +25.3%
     - +45.1%
   * - router
     - clock trunks and taps
     - 122
     - -1.1%
     - -1.3%
     - +3.4% to +55.5%
     - +85.1%
   * - router
     - long nets (over 2 kohm)
     - 330
     - +9.7%
     - -1.9%
     - +6.9% to +13.4%
     - +22.8%
   * - router
     - port nets
     - 304
     - +3.8%
     - -0.9%
     - -3.9% to +10.0%
     - +45.9%
   * - router
     - other nets
     - 39,094
     - +8.2%
     - -1.4%
     - +6.4% to +33.2%
     - +209.2%
   * - shared
     - every class
     - 40,129
     - +0.0%
     - +0.0%
     - +0.0% to +0.0%
     - +0.0%

The 1.1 GHz top gave the same picture (router: clock tree +15.8%, trunks
-0.9%, long nets +9.9%, port nets +4.7%, other nets +8.3%; shared: 0.0% in
every class), and so did the engine (router: +6.9% to +9.1% in every
class, resistance -1.2% to -1.7%; shared: 0.0%).

Fix
---

``flow/extraction/extract.tcl`` is the one extraction of the project. It
runs in OpenROAD on a layout's DEF, reads a library so that the platform's
RC script sets the kit's via resistances, checks them, and writes one SPEF
for every corner. Every step that times or writes parasitics reads it:

- the engine's views and latency tables, in both grades (``make engine_views``);
- the top's ECO, which writes its DEF and reads a new extraction at the
  start of every session and again after its own routing
  (``flow/extraction/session.tcl``); the final SPEF is the last of these;
- the hand-off views of both levels, flat timing, the clock report and the
  IR split, which read the engine's views and the top's final SPEF;
- ``make engine_timing`` and ``make top_timing`` on routed stages.

The ECO's port-specific scan margin (25 ps) is gone. Every ECO pass aims at
one hold margin, ``TOP_ECO_HOLD_MARGIN`` (5 ps).

What the new parasitics show on the release 1.1 layouts (clock report on
the shared extraction, before the ring tree): the 1.1 GHz top's engines'
ring registers lie 211.8 ps from the top's ring mean at SS, over the
200 ps allowance that the old parasitics put at 191.1 ps, and the 1.0 GHz
top's clk port registers 29.7 ps from the mean at FF (27.0 ps before).
