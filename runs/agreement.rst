Sign-off comparison by part
===========================

``make handoff_agreement`` times each level in the project's own session
(the router's timer, on the shared extraction's SPEF) in every mode and
corner and compares the figures with the level's sign-off run. Endpoints
are judged in two parts:

- inside the level (register, SRAM and clock gate pins): within 5 ps
  either way;
- output ports: the project's figure may not be more than 5 ps better
  than the sign-off's.

The router's timer counts an output delay from its reference pin's early
arrival for setup (late for hold) less the clock reconvergence credit; the
sign-off's timer takes the late arrival (early for hold) with no credit.
No setting of the router's timer changes this, so every output port reads
worse in the project. Judged as one figure per mode and corner, the check
failed at 1.1 GHz on two output items alone (engine setup at FF on
``hand_score[21]``, 12.5 ps worse; top hold at FF on ``south_ready``,
9.1 ps worse), while every endpoint inside the levels agreed within
2.1 ps.

Runs, with the scripts of 57df92c, on the development build (engines of release 1.1 with
views from the shared extraction, tops top-r24 and top-f15)::

    make handoff_agreement
    make handoff_agreement GRADE=1100 AGREEMENT_TOP_SIGNOFF=DIR
    make bad_agreement

The sign-off runs compared are the whole runs of esc_engine, esc_engine_1100
and top-r24, and the ``--only slack,electrical`` run of top-f15 (DIR), whose
report has no mean clock arrival figures: its 12 mean arrival items fail as
unread, and every slack item passes.

.. list-table::
   :header-rows: 1

   * - Level
     - Items
     - Inside, largest difference
     - Output ports, project against sign-off
   * - esc_engine
     - 36 of 36
     - 2.1 ps
     - 17.9 to 40.4 ps worse
   * - powassan_esc (top-r24)
     - 62 of 62
     - 0.2 ps
     - 0.2 ps better to 95.4 ps worse
   * - esc_engine_1100
     - 36 of 36
     - 2.0 ps
     - 15.3 to 41.2 ps worse
   * - powassan_esc_1100 (top-f15)
     - 48 of 60 (the 12 mean arrival items unread)
     - 2.0 ps
     - 0.2 to 91.2 ps worse

Functional mode, from the comparison's logs (ns; difference in ps,
project less sign-off):

esc_engine::

    mode   corner check part    project sign-off   diff
    func   SS     setup inside   0.1023   0.1025   -0.1
    func   SS     setup output   0.2707   0.3111  -40.4
    func   SS     hold  inside   0.0323   0.0344   -2.1
    func   SS     hold  output   0.1013   0.1343  -33.0
    func   TT     setup inside   0.3559   0.3560   -0.2
    func   TT     setup output   0.4242   0.4473  -23.1
    func   TT     hold  inside   0.0259   0.0258   +0.0
    func   TT     hold  output   0.0610   0.0858  -24.9
    func   FF     setup inside   0.4913   0.4913   -0.1
    func   FF     setup output   0.5086   0.5264  -17.9
    func   FF     hold  inside   0.0166   0.0165   +0.0
    func   FF     hold  output   0.0398   0.0585  -18.7

powassan_esc::

    mode   corner check part    project sign-off   diff
    func   SS     setup inside   0.0476   0.0476   +0.0
    func   SS     setup output   0.1787   0.2159  -37.1
    func   SS     hold  inside   0.0356   0.0354   +0.2
    func   SS     hold  output   0.0333   0.1286  -95.4
    func   TT     setup inside   0.1667   0.1667   -0.0
    func   TT     setup output   0.2945   0.3256  -31.1
    func   TT     hold  inside   0.0213   0.0212   +0.1
    func   TT     hold  output   0.0432   0.0966  -53.4
    func   FF     setup inside   0.2294   0.2294   +0.0
    func   FF     setup output   0.3621   0.3864  -24.4
    func   FF     hold  inside   0.0141   0.0140   +0.1
    func   FF     hold  output   0.0175   0.0520  -34.4

esc_engine_1100::

    mode   corner check part    project sign-off   diff
    func   SS     setup inside   0.0957   0.0958   -0.1
    func   SS     setup output   0.2021   0.2434  -41.2
    func   SS     hold  inside   0.0456   0.0437   +2.0
    func   SS     hold  output   0.1112   0.1366  -25.4
    func   TT     setup inside   0.3269   0.3270   -0.0
    func   TT     setup output   0.3476   0.3769  -29.3
    func   TT     hold  inside   0.0290   0.0290   -0.0
    func   TT     hold  output   0.0596   0.0890  -29.4
    func   FF     setup inside   0.4413   0.4414   -0.1
    func   FF     setup output   0.4289   0.4505  -21.6
    func   FF     hold  inside   0.0162   0.0162   +0.0
    func   FF     hold  output   0.0461   0.0615  -15.3

powassan_esc_1100::

    mode   corner check part    project sign-off   diff
    func   SS     setup inside   0.0093   0.0113   -2.0
    func   SS     setup output   0.1032   0.1656  -62.4
    func   SS     hold  inside   0.0337   0.0337   +0.1
    func   SS     hold  output   0.0566   0.1477  -91.2
    func   TT     setup inside   0.1066   0.1071   -0.5
    func   TT     setup output   0.2157   0.2621  -46.4
    func   TT     hold  inside   0.0241   0.0241   -0.0
    func   TT     hold  output   0.0401   0.0866  -46.6
    func   FF     setup inside   0.1539   0.1540   -0.1
    func   FF     setup output   0.2792   0.3145  -35.3
    func   FF     hold  inside   0.0175   0.0175   -0.0
    func   FF     hold  output   0.0084   0.0437  -35.4

Both bad inputs of ``make bad_agreement`` fail as made, on copies of
top-r24's sign-off run: with the hold slacks inside the level at FF moved
6.1 ps better, ``FAIL hold func FF inside: ... -6.0 ps``; with the output
hold slacks there moved 40.4 ps worse, ``FAIL hold func FF output: ...
+6.0 ps``.
