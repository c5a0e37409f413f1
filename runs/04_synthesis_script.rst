ABC speed script against ABC_AREA at placement
==============================================

The RTL changed its multipliers to Booth rows and carry-save trees, and the reciprocal table of the
re-estimator (1024 x 16, a constant) needed ``SYNTH_MEMORY_MAX_BITS = 16384``. One snapshot of that
RTL went through the flow twice to global placement, once with ABC's speed script (the setting so
far) and once with ``ABC_AREA = 1``. Both had the flops held to LVT. An ABC target of 750 ps in
place of 941.18 ps gave exactly the same netlist area with the speed script, so it was stopped
after synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - speed script
     - ``ABC_AREA = 1``
   * - cells after synthesis
     - 103,779
     - 97,912
   * - SLVT cells
     - 9.2%
     - 9.1%
   * - die (um)
     - 296.46 x 148.23
     - 291.60 x 145.80
   * - utilization at global placement
     - 52.5%
     - 52.2%
   * - worst setup, flow metric (ps)
     - -200.6
     - -203.9
   * - total negative setup (ns)
     - -64.6
     - -108.0
   * - worst hold, flow metric (ps)
     - -5.3
     - +1.6

Both worst figures are the ``hresp`` path of run 03. The area script saves 6% of the cells but
leaves 67% more negative slack, so the speed script stays.

In mode func at the slow corner (placement parasitics, ideal clocks) the speed-script run reads
-166.4 ps inside the core and TNS -71.2 ns over 2,340 endpoints:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - cause read from the paths
   * - ``che_egress``
     - 1,940
     - -58.4
     - ``rc_ready`` (520 ps outside) drives the store enables through an AND3 and a buffer tree
   * - ``che_coef_gen``
     - 235
     - -166.4
     - one flop drives about 190 loads through five buffers (350 ps) ahead of a carry chain
   * - ``che_reestimator``
     - 82
     - -128.6
     -
   * - ``che_sequencer``
     - 35
     - -103.3
     - ``fc_valid`` (470 ps outside) passes 12 levels of logic to the ``fc_ready`` flop
   * - ``che_lane`` (both)
     - 46
     - -84.1
     -

A global route of the same database, before legalization and without a clock tree, finished
without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              949150        316671           33.36%             0 /  0 /  0
   M3             1301713        337468           25.92%             0 /  0 /  0
   M4              992288        191048           19.25%             0 /  0 /  0
   M5             1048189         53007            5.06%             0 /  0 /  0
   M6              797460         32174            4.03%             0 /  0 /  0
   M7              807911          2938            0.36%             0 /  0 /  0
   Total          5896711        933306           15.83%             0 /  0 /  0

The Booth change halved the total negative slack of run 03. What is left is mostly structure that
a placement setting cannot reach: the two stream inputs used without a register at the pin, and one
broadcast register in the generator. The channels kept their blockages: 64 movable cells sit in
them before legalization and 152 have their centre on a macro. The floorplan check passes except
for the balance of chain 15 (150 hclk flops against 1,003 and 1,004 on clk_core).
``signoff run --early`` on this database passes lock, placement (taps), constrained, exceptions
and sdc. Its timing is not judged there, so the ``hresp`` and ``hreadyout`` miss of run 03 stays
open.
