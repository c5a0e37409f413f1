Legalization next to the macro row
==================================

The checks only need global placement, but the channel blockages and the halos only prove
themselves once the cells are legal, so run 04's database was carried on through resizing and
detailed placement.

With the default displacement limit the legalizer gave up on 138 cells:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 138 instances:
   [INFO DPL-0035]  wire20918
   [INFO DPL-0035]  load_slew20938
   [ERROR DPL-0036] Detailed placement failed.

They are buffers that the resizer put next to macro pins low on the pin edge (``wire20918`` at
y = 6.0 um, on top of a macro). The nearest free row is above the macro row, up to 45 um away, which
is more than 100 rows of 0.27 um. ``DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}`` lets
them move; all 103,549 cells were then placed, with a largest move of 43.5 um.

The row check that follows failed next:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1560).
    PHY_EDGE_ROW_0_10_Left_1476
   [ERROR DPL-0033] detailed placement checks failed.

The 1,560 cells are the end cells of the 156 rows in each of the five channels, which sat under the
channel blockages. The blockages now stop 0.6 um inside the row ends. On the same database that
gave no violation and a largest move of 41.5 um.

The whole flow was then run again from the same RTL snapshot with both changes.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after resizing
     - after detailed placement
   * - worst setup, flow metric (ps)
     - -200.7
     - -201.3
     - -201.7
   * - total negative setup (ns)
     - -87.8
     - -89.9
     - -92.5
   * - worst hold, flow metric (ps)
     - -11.1
     - -6.7
     - -5.9
   * - standard-cell area (um2)
     - 14,563
     - 14,577
     - 14,577
   * - movable cells on a macro, in the channels
     - 86, 611
     - not counted
     - 0, 688

Legalization moved no cell further than 42.1 um and found no violation. The cells in the channels
are the ones in the 0.6 um strips beside the row ends, next to the macro pins. The 4.8 um between
the strips stays empty for the hold buffers (about 740 for a pair's 148 inputs, some 65 um2 of the
200 um2 there). The worst setup path is still ``hresp`` (run 03). The total negative slack at global
placement is 23 ns worse than in run 04, whose only difference was the wider blockage. Whether
that is the blockage or the spread between placements was not measured.
