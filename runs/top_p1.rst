Top placement, first runs (top-p1, top-p2)
==========================================

The top was placed through global placement with a placed four-lane engine's
abstract, the stations fenced at their pairs' mid-heights and the lists in
the north band.

With the spine flattened by synthesis, the fences held only registers, and
the worst paths ran from station 3's queue of final scores into the list's
compare and shift across the north band::

    WNS -969 ps, TNS -738 ns; five worst: -969, -965, -961, -961, -957 ps,
    all list entries fed from station 3's queue

Keeping the spine units as modules (top-p2) brought the list path to
-173 ps and left the scan outputs worst::

    WNS -479 ps, TNS -240 ns; scan_out[2] -479, [6] -401, [10] -279,
    [0] -257, [4] -203; then the list -173, the list into station 2's
    threshold register -103, station 1's exit test -34

Causes and fixes:

- The scan outputs are live in the functional mode and cross up to 500 um to
  the north edge against a 500 ps output budget. Each is now gated with
  ``scan_en``, which the functional mode holds low, so it carries no path
  there.
- The final score reaches the list's compare and shift from station 3's
  queue. A register now sits at the list's input (south port to list: 307 to
  308 cycles).
- The list's threshold crosses about 210 um to station 2 and then subtracts
  BOUND. A register now sits on the list's southbound outputs in the north
  band (list to pair 0's exit test: 5 to 6 cycles, against 7).
- Synthesis now keeps the spine units as modules, so that their fences hold
  all their cells.

Not run on these placements: the clock tree, routing and sign-off.
