Worst setup path of the 1.0 GHz top
===================================

The 1.0 GHz top's sign-off setup slack fell from +31.9 ps in release 1.0.2
(top-r11, commit 18e1c2f) to +15.7 ps in release 1.1 (top-r20, commit
832ab64). Both figures come from the release runs (``signoff run
--release``, sign-off 1.6d) on the clean-clone builds of those commits,
whose ``report.json`` gives ``setup_slack_ns`` 0.031905 and 0.015719, each
equal to ``setup_slack_func_SS_ns``. In both releases the worst path starts
at the input ``south_valid`` and ends in the south band, but at a
different register.

The two paths
-------------

Every south input's 500 ps budget counts from the late clock arrival at a
reference register, the top register nearest the mean clock arrival of
the top's registers. The capture register's early arrival closes the
path. The report lumps each net's wire delay into the line of the cell
that it drives, so it gives no split of the data path into logic and
wire. It credits no clock reconvergence pessimism on these paths (0.0 ps).

.. list-table:: Worst setup path, functional mode, SS (ps)
   :header-rows: 1

   * - Term
     - Release 1.0.2
     - Release 1.1
   * - Start point
     - ``south_valid`` (input, ``clk``)
     - ``south_valid`` (input, ``clk``)
   * - End point
     - ``u_south/south_ready$_DFF_P_``
     - ``u_south/fifo_count[1]$_DFF_P_``
   * - Reference register
     - ``u_station2/disp_data[116]$_DFF_P_``
     - ``u_topk/list_score[0][28][23]$_DFFE_PP_``
   * - Late clock arrival at the reference
     - 783.8
     - 825.5
   * - Input budget
     - 500.0
     - 500.0
   * - Data path, pin to D
     - 329.5
     - 314.0
   * - of which hold buffers
     - 134.0 (four)
     - 120.1 (three)
   * - of which logic cells
     - 170.5 (nine)
     - 163.5 (five)
   * - of which pin and input buffer
     - 25.0
     - 30.4
   * - Early clock arrival at the end point
     - 694.6
     - 719.0
   * - Clock skew, capture less launch
     - -89.2
     - -106.5
   * - Uncertainty, library setup
     - 30.0, 19.4
     - 30.0, 33.8
   * - Slack
     - +31.9
     - +15.7

Release 1.1's end point was already on the list in release 1.0.2, third
in the ``clk`` group. Release 1.0.2's end point is fourth in release 1.1:

.. list-table:: Slack of the south_valid paths at SS (ps)
   :header-rows: 1

   * - End point
     - Release 1.0.2
     - Release 1.1
   * - ``u_south/south_ready$_DFF_P_``
     - +31.9
     - +29.5
   * - ``u_south/fifo_count[1]$_DFF_P_``
     - +36.5
     - +15.7
   * - ``u_station0/empty_out$_SDFF_PP0_``
     - +34.8
     - +22.4
   * - ``u_south/ready_take$_DFF_P_``
     - no such register
     - +29.4

The south band change of d6ef864 works out each count, the ready and the
empty flag ahead, so that ``south_valid`` only chooses between them. It
shortened the data path to ``south_ready`` from 329.5 to 297.3 ps, and the
path into the beat count ``fifo_count[1]`` became the worst.

What moved it
-------------

On the same path, into ``fifo_count[1]``, the data part barely changed,
and the clock took the margin:

.. list-table:: south_valid to u_south/fifo_count[1] at SS (ps)
   :header-rows: 1

   * - Term
     - Release 1.0.2
     - Release 1.1
     - Slack change
   * - Late arrival at the reference register
     - 783.8
     - 825.5
     - -41.7
   * - Data path, pin to D
     - 311.5
     - 314.0
     - -2.5
   * - Early arrival at ``fifo_count[1]``
     - 694.5
     - 719.0
     - +24.5
   * - Library setup
     - 32.7
     - 33.8
     - -1.1
   * - Slack
     - +36.5
     - +15.7
     - -20.8

The data path was rebuilt by the south band change (five logic cells
for eight, three hold buffers for four) and came out 2.5 ps slower. The
clock arrivals that the sign-off's timing table lists for each register
show where the 17.2 ps of skew went:

.. list-table:: Clock arrival at the top's clk registers, SS (ps)
   :header-rows: 1

   * - Registers
     - Release 1.0.2
     - Release 1.1
   * - Mean of all (4,770 and 4,771 registers)
     - 727.0
     - 769.0
   * - ``u_topk`` and ``u_north`` (2,804 registers, tap north)
     - 720.5, 720.1
     - 768.9, 768.8
   * - ``u_south`` (tap south)
     - 749.8
     - 774.7
   * - ``u_station0`` to ``u_station3``
     - 745.2, 741.9, 731.6, 713.9
     - 768.3, 771.4, 771.9, 758.9
   * - ``fifo_count[1]`` less the reference register
     - +19.2
     - +6.2

The mean rose by 42.0 ps and the south band by 24.9 ps, so the south
band's lead over the point that its input budgets count from fell from
19.2 to 6.2 ps. The longer clock paths account for the other 4.2 ps,
through the gap between early and late arrivals.

The ECO logs tie the rise to the tap trim. Its rule is the same at
both commits: every ``clk`` tap takes delay buffers toward the tap that
arrives last at SS. In release 1.0.2 that was the north tap, which clocks
most of the registers and so sets the mean. In release 1.1 it was pair 3's
tap, 30.0 ps later, and the north tap took three delay buffers to follow
it. The ECO logs (``here`` is FF, the other corner SS) read::

    release 1.0.2
    ECO: clk_tap_north with 2804 clock pins at 410.8 ps here and 724.4 ps at the other corner, 0 delay buffers of 12.8 and 28.7 ps, 0.0 ps from clk_tap_north at most
    ECO: clk_tap_south with 351 clock pins at 334.4 ps here and 655.6 ps at the other corner, 4 delay buffers of 12.2 and 24.5 ps, 29.1 ps from clk_tap_north at most

    release 1.1
    ECO: clk_tap_north with 2804 clock pins at 392.8 ps here and 694.9 ps at the other corner, 3 delay buffers of 11.8 and 23.6 ps, 11.4 ps from clk_tap_pair3 at most
    ECO: clk_tap_south with 352 clock pins at 338.1 ps here and 657.9 ps at the other corner, 5 delay buffers of 12.3 and 24.7 ps, 27.2 ps from clk_tap_pair3 at most
    ECO: clk_tap_pair3 with 378 clock pins at 419.6 ps here and 754.4 ps at the other corner, 0 delay buffers of 13.4 and 28.6 ps, 0.0 ps from clk_tap_pair3 at most

The change goes back to clock tree synthesis. By the flow's estimate
before routing, pair 3's tap arrived at 594.8 ps in release 1.0.2 and at
667.6 ps in release 1.1, where it was the latest tap (the north tap read
666.5 and 567.2 ps), and the spine root took 10 and 6 delay buffers.

Open points
-----------

- That the change of trim target is what cut the south band's lead is an
  inference. The ECO's arrivals come from its own extraction, and its log
  gives each tap's larger miss over both corners, not the SS miss, so the
  south tap's place after the trim cannot be read from it. The trim moves
  in steps of about 24 ps at SS and weighs SS against FF. It left the south
  band 29.3 ps after the north band in release 1.0.2 and 5.8 ps after it
  in release 1.1, by the sign-off's arrivals.
- Why pair 3's tap came out of clock tree synthesis 72.8 ps later is not
  in the logs. The placement differs after the south band change and the
  port buffers' new places (c8c2c78), but no report ties the tap to them.
- No run was made for this record. The figures are read from the release
  runs' timing reports (``timing/func/SS/setup.rpt`` and ``sta.tsv``), the
  builds' clock tree and ECO logs, and ``git log 18e1c2f..832ab64``.
