First global placement of the full netlist
==========================================

The first full netlist (113,440 cells, 14,530 flops) went through the floorplan, the scan swap,
the power grid and timing-driven global placement with stitching. The outline was derived from
the netlist: 14,124 um2 of cells, 1,059 um2 more for the scan twins and 7,022 um2 of macro
footprints at 52% gave a 301.86 x 150.93 um die. The project's checks then ran on
``3_3_place_gp.odb``.

.. code-block:: text

   outline: core 42703.3 um2 at 52%, die 0 0 301.860 150.930, core 3.240 3.240 298.620 147.690
   [INFO FLW-0932] scan swap: 14530 flops swapped to their scan twins
   [INFO FLW-0945] scan stitch: chain lengths 959 958 959 ... 958 959 150
   check_place: passed                       (flow SDC, func and shift)
   check_floorplan: die 301.86 x 150.93 um, cells 16062.6 um2, macros 7022.4 um2, utilization 54.1%
   check_floorplan: 128 cells on the macros, 1637 in the macro channels

Setup at the slow corner in mode func, with placement parasitics and ideal clocks, was -326.9 ps
(TNS -124.3 ns over 2,696 endpoints; the flow's own metric read -222.8 ps). The failing
endpoints by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - cause read from the paths
   * - ``che_egress``
     - 1,914
     - -71.5
     - ``rc_ready`` arrives at 520 ps and fans out through an AND3 and three buffers to the
       enables of the whole rc store
   * - ``che_coef_gen``
     - 440
     - -326.9
     - a carry chain of about 20 MAJ cells after a flop whose output slew is still 634 ps before
       repair
   * - ``che_reestimator``
     - 238
     - -225.6
     - the same kind of carry chain after a product
   * - ``che_sequencer``
     - 57
     - -101.7
     -
   * - ``che_lane`` (both)
     - 43
     - -60.3
     -
   * - ``hresp``, ``hreadyout``
     - 2
     - -203.4
     - see below

``hresp`` and ``hreadyout`` are gated by the ``hresetn`` pin. The bound of one clk_core period
from an asynchronous input then leaves 941.18 - 1000 = -58.8 ps for a path to a port with the
AHB output budget of 1.0 ns, so these two paths cannot be met by any layout. The RTL must take the
forced response from a flop, or the specification must give these outputs their own bound.

Scan: the 14,380 clk_core flops form chains of 958 and 959, but hclk has only 150 flops, so chain
15 is 84% shorter than the others and the 10% balance cannot be met while each chain stays on one
clock.

What followed:

- Floorplan repair had swapped some flops to SLVT (``SDFHx2_ASAP7_75t_SL`` in the re-estimator).
  RVT and SLVT flops are now barred and the scan swap always takes the LVT twin.
- The channel counts above include the tap and end cells of the channel rows. The check now counts
  movable cells only, and run 04 has 64 of them in the channels and 152 with their centre on a
  macro, which legalization moves out. The clock tree step releases the channel blockages for
  hold repair.
- The RTL's multipliers were being rewritten as Booth rows and carry-save trees while this run was
  read, which is aimed at the carry chains above.
