Power grid without a strap layer crossing the rails
===================================================

The first grid had only what the floorplan asks for: M1 rails, M8 straps across the core, M9
straps along it, and via stacks from each M9 strap down to every rail it crosses. On the floorplan
of the first full netlist (die 301.86 x 150.93 um), pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (3.2400, 3.2310) - (46.2780, 7.5690) on M1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (3.2400, 8.3610) - (46.2780, 12.9690) on M1 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

The 66 remaining channels are exactly the bands between the M8 straps. pdngen stacks from the rails
only up to the next layer of the grid, which is M8 and runs parallel to the rails, so no M1-to-M9
stack is built while M8 is in the grid. Without the M8 straps the same stacks were built and the
grid was connected. Building M8 in a second pdngen pass does not help either: the stacks of the
other net already occupy M8 under every M9 strap, so the M8 straps come out in short pieces over
the macros only.

We therefore added a thin M5 strap (0.12 um) in the grid. pdngen then stacks from the M2 rail
(M1 and M2 rails, as in the platform's grid) to M5, from M5 to M8 at each crossing, and from M8 to
M9. The macros' M4 supply pins join the M5 straps that cross them. The M5 pitch is a quarter of the
macro pair pitch (10.36 um for an 8 um channel) and its offset puts one VDD and one VSS strap in
every pin channel. With the M9 pitch instead, the rows of the first channel were left unpowered
(``PSM-0069`` on four tap cells at x = 27 to 33 um).

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - check_power_grid VDD, VSS
   * - M1, M8, M9, stacks M1 to M9
     - PDN-0179, 66 channels
     - not built
   * - M1, M2, M5 at 10.8 um, M8, M9
     - built
     - VDD fails, channel rows unconnected
   * - M1, M2, M5 at a quarter of the pair pitch, M8, M9
     - built
     - both connected

Signals still use M1 to M7 only. The M5 straps take two tracks of 48 nm in every 10.36 um. Not
checked yet: the cut spacing of the V5 to V8 arrays against the DRC deck, and the static drop,
which needs the routed database and the workload's power.
