First full pass: clock tree, routing, GDS and sign-off
=====================================================

This run took the frozen RTL (68de1fb) from the outline of 52% through scan, the clock tree,
global and detailed routing, filler cells and GDS, then ran ``signoff run signoff/che.toml`` on
every group and the project's own checks. The flow stages and the tree scripts are those of the
commit that records this run. Unless a line says otherwise, figures are at the slow corner (SS,
0.63 V, 100 C) in mode func.

Clock tree
----------

The first tree used the flow's defaults with the macros' clock pins hung on the nearest leaf net.
Three faults showed in the paths and in ``scripts/clock_slew``:

- The asynchronous inputs (``rst_core_n``, ``test_mode``, ``scan_en``, ``hresetn``) had their input
  delay referenced to the mean clock arrival, so their one-period bound started 373 ps late and
  ``test_mode`` to the lane clock gates read -430 ps. No clock launches these inputs, so the SDC now
  counts them from the ideal edge.
- A macro's clock pin at the end of a 50 to 75 um leaf wire had a latency of 542 ps against 290 to
  372 ps for the registers. Each macro now gets two buffers of its own from the net that feeds the
  nearest register's leaf buffer, one a third of the way and one beside the pin.
- The clock-path limit of 60 ps that the SDC sets was missed on 60 pins (worst 136.6 ps, placement
  parasitics with clock wires on M5): long trunk wires into leaf buffers, the macro branches and
  the wire from the ``clk_core`` port to its root buffer.

The tree is now built with a buffer at least every 20 um, the root buffers are moved next to their
ports, and a sizing pass in ``flow/cts_post.tcl`` sizes up tree buffers whose pins read over 54 ps
and puts a repeater on a long branch behind a buffer that is already the largest. After that pass
the worst clock-network pin read 53.3 ps at the slow corner and 47.0 ps at the typical corner, with
no pin over the limit (same estimate).

The tree builder balanced the clock gates' trees against the free tree only coarsely. The free
tree, which holds most of the port registers, sat 28 ps below the clock's mean arrival.
``flow/cts_balance.tcl`` adds a delay buffer ahead of any register group that lies more than 10 ps
below the mean:

.. code-block:: text

   cts: clk_core group clk_core, 5227 registers, mean 456.8 ps against 484.8, 1 delay buffers
   cts: clk_core group u_lane1.gated_clk, 462 registers, mean 465.3 ps against 484.8, 1 delay buffers
   cts: clk_core group u_sequencer.table_clk, 368 registers, mean 532.0 ps against 484.8, 0 delay buffers

Groups above the mean (the slot table and the refined-coefficient queue, about 45 ps late) are left
as built, because a tree can only be delayed here.

.. list-table:: Timing after the tree and the flow's repair at both corners (placement parasitics)
   :header-rows: 1

   * - Tree
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - stock settings, macros on leaf nets
     - +5.9
     - 0
     - +9.8
     - 5,329
   * - slew-driven tree, without balance
     - -16.4
     - -24.7
     - +9.3
     - 6,291
   * - slew-driven tree with balance (trial, 3 threads)
     - -10.2
     - -19.1
     - +9.3
     - 6,213

The tree still leaves up to 124 ps between some registers of the free tree and some of the lane
clock gates' trees (``u_sequencer.free_count[4]`` at 411.7 ps against ``u_lane1.tag_product[3]`` at
535.6 ps at the slow corner, placement parasitics): the gated trees sit behind chains of up to
eleven delay buffers that the tree builder adds, and a long branch of ``u_lane1.gated_clk`` needed a
repeater. The scan chains, stitched by location, run across these trees, so most hold repair is on
scan inputs. This skew is a weakness of the tree, and is listed in ``signoff/pending``.

Hold margin
-----------

After the first routed layout missed hold by up to 15 ps in the sign-off command's extraction, the
flow's hold margin was raised from 10 to 25 ps. The repair after the tree then did not converge:

.. list-table:: Repair after the tree (``4_1_cts.log``), same tree
   :header-rows: 1

   * - Hold margin
     - Endpoints inside the margin
     - Hold buffers
     - Hold slack after (placement parasitics)
     - Global routing's repair
   * - 25 ps
     - 16,553
     - 17,221
     - -46.7 ps (``u_sequencer.table_subcarriers[50]`` scan input, unchanged over the last 16,000
       iterations)
     - 2,565 endpoints, about 4 s each; stopped
   * - 10 ps
     - 3,531
     - 6,430
     - +9.7 ps
     - 217 endpoints, 213 buffers, 190 s

The flow's margin is 10 ps again, and the ECO stage on the routed database (``flow/eco.tcl``)
repairs hold and setup on the extracted layout at both corners, with chains of delay buffers where
the repair leaves an endpoint short.
