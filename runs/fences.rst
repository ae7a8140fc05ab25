Fences at the top after global placement
========================================

``make top_place_check`` failed its fence check on top-r6: two of station 3's
1,479 cells stood outside the station's fence after global placement. The
check took each member's origin, its lower-left corner, and compared it with
the fence's box. Listing the members that failed showed two repair buffers
that the resizer had made during placement and put into station 3's group
with the cells that they drive:

::

    OUTSIDE station3 wire4407 BUFx2_ASAP7_75t_R 201960 470070 box 202016 447120 238192 507600 w 270
    OUTSIDE station3 wire4408 BUFx2_ASAP7_75t_R 201960 469413 box 202016 447120 238192 507600 w 270

Both origins lay 56 nm left of the fence's west edge, and both cells are
270 nm wide, so their centres lay inside it. Global placement holds a group
member's centre inside its region and leaves legalization to put the whole
cell in a row inside it, so neither the fence's size nor the group's name
pattern was at fault. The check was stricter than the placement it reads.

The check now judges each member by the centre of its box and names the
members outside, so a real stray shows by name. The fence sizes and the
name patterns are unchanged.

.. list-table::
   :header-rows: 1

   * - Placement
     - Check
     - Station 3
     - Verdict
   * - top-r6
     - origins (before)
     - 1,479 cells, 2 outside
     - FAIL
   * - top-r6
     - centres (after, 7a55678)
     - 1,479 cells, 0 outside
     - PASS
   * - top-r7
     - centres
     - 1,482 cells, 0 outside
     - PASS

The rule reads the placement after global placement only. The legalized
cells of the final layouts are not held to the fences by any check.
