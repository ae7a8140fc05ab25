Top timing closure and grid (top-r3 to top-r6)
==============================================

The top was taken to GDS three times on the views of engine-r4, whose clock
latency fell from about 404 ps to about 366 ps. Figures are the flow's own
timing of the routed top with extracted wires (``make top_timing``).

top-r3
------

Scripts at 5c6306c, with the engine's sink slew bound and a setup margin of
10 ps in the top's settings. The routed top missed setup by 39.6 ps at SS
(TNS -215.5 ps)::

    -39.6  u_north/threshold_out[30] -> u_station2/g_test.limit[48]
    clock: launch 735.1 ps through 12 delay cells of the north tap,
           capture 661.3 ps (early) through 19 delay cells of the pair 2 tap,
           clock reconvergence pessimism 21.0 ps
    data:  250 ps of wire from the north band, then 540 ps in the
           subtractor, a ripple of eight full adders

Two causes: each spine tap carried a delay chain of its own, so that about
500 ps of every spine-to-spine clock path lay outside the common path and
the 5% derates cost 55 ps; and synthesis, which does not see the 250 ps of
wire, built the subtractor for the whole cycle.

top-r4
------

The spine's taps now hang on a trunk of their own whose root carries the
delay that all of them need (6 cells, 161 ps), and synthesis budgets 600 ps
for each threshold hop and its subtractor. The routed top missed setup by
17.2 ps at SS (TNS -109.1 ps), now in the list's compare and shift::

    -17.2  u_topk/entry_id[3] -> u_topk/list_id[1][27][0]
    -14.7  u_topk/... -> u_topk/list_valid[14]

The flow's repair after the tree had reported -720 ps at the start: in the
flow's own mode ``scan_en`` is free and its paths to the ring registers'
scan enable pins were timed at 1 GHz, and repair spent itself on them.
Repair at global routing reached +14.9 ps on the flow's estimate, and the
extracted wires then read -17.2 ps.

An ECO in the flow's final stage was tried on top-r4: it timed the flow's
own constraints with both corners loaded, saw -346 ps of setup, and left
-645 ps after removing 3,183 buffers. It was not kept.

top-r5
------

In the flow's mode the setup of ``scan_en`` is now untimed (constant in the
functional mode, 100 MHz in shift), the scan inputs are untimed in the
functional mode, where nothing reads them, and the setup margin is 40 ps.
Scripts at b708bdf.

.. list-table::
   :header-rows: 1

   * - Routed top
     - top-r3
     - top-r4
     - top-r5
     - top-r5 after ECO
   * - Setup, SS func
     - -39.6 ps
     - -17.2 ps
     - +80.5 ps
     - +65.0 ps
   * - Hold, SS func / FF func
     - +53.1 / +19.1 ps
     - +49.4 / +18.6 ps
     - +51.7 / +18.9 ps
     - +51.7 / +18.9 ps
   * - Hold, SS shift / FF shift
     - +8.7 / +6.4 ps
     - +40.4 / +10.0 ps
     - +9.4 / -1.3 ps
     - +18.2 / +5.8 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The one miss of top-r5 was the hold of ``ring_in_data[25]`` into the south
band's port register at FF in shift, whose register is clocked 42 ps after
the ring clock's mean. The hold ECO (``make top_eco``, 35c0d59) extracts
the routed top at FF in shift, adds delay cells with every placed cell
locked, and routes again only the 97 nets whose pins changed, with no
router violations. The ECO's result is the final top.

top-r6
------

The project's IR split (``make ir_split``) read 3.8% of drop on VDD and
4.4% on VSS on the spine of top-r2, against the top's 2.5%: the M6 straps,
every 4.32 um, drifted under the M8 straps of the other net and took the
place of the M5 to M8 via stacks, so that 29 of 30 M8 straps over the spine
column had no stack. The M6 straps now run midway between the M8 straps,
every 10 um on each net, and the M8 and M9 straps are 2.0 um wide. Scripts
at e31fcb9; the hold ECO then also buffered four document inputs that
timing repair had left meeting gates directly (307bd0e).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r5 after ECO
     - top-r6 after ECO
   * - Spine drop, VDD / VSS (``make ir_split``)
     - 3.8 / 4.4% (top-r2's grid)
     - 1.6 / 2.2%
   * - Setup, SS func (flow)
     - +65.0 ps
     - +62.7 ps
   * - Hold, SS and FF func (flow)
     - +51.7, +18.9 ps
     - +50.8, +18.5 ps
   * - Hold, SS and FF shift (flow)
     - +18.2, +5.8 ps
     - +0.8, +7.4 ps
   * - Flat timing, setup SS func / hold FF (``make flat_timing_all``)
     - 
     - +61.8 / +16.4 ps (before the port buffers)
   * - Router violations
     - 0
     - 0

Flat timing of top-r6 (before the port buffers) agrees with the top's
timing on the engines' views within 14 ps on the worst path of every corner
and mode, and no case has a negative slack. It reads better than the views
on setup (+61.8 against +51.5 ps at SS), and its least hold lies inside the
engines, on their own scan paths (+38.6 ps at SS and +16.4 ps at FF,
against +52.0 and +18.5 ps for the top's own paths on the views). Paths
across the engine boundary agree within 2 ps, but for scan_en's paths to
the engines' scan enable pins in shift, which differ by 168 ps of their
10 ns period. The sign-off runs are recorded in ``signoff_top_r6.rst``.
