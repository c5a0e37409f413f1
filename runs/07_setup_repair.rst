Setup repair after placement
============================

The flow now goes on from global placement through the flow's own resizing (3_4) and detailed
placement (3_5) to a setup repair of its own (``make repair``, ``flow/repair_setup.tcl``). That
stage runs ``repair_timing -setup`` at the slow corner on the legal placement, with the flow SDC and
the flow's barred cells, legalizes again and writes ``3_6_place_repaired.odb``. Hold is left to the
clock tree stage, since ideal clocks give no skew to repair against. ``make placed-timing`` then
reads the database in mode func at the slow corner and sorts the failing endpoints by unit.

This run used the RTL as committed before the change to the ready and valid logic of the stream
ports. ``hreadyout`` and ``hresp`` were already flop outputs there, and neither is among the failing
endpoints any more. The outline came out at 293.22 x 146.61 um, with
chains 0 to 14 of 978 and 979 flops and chain 15 of 150.

At global placement the failing endpoints were:

.. code-block:: text

   wns max -134.12
   tns max -98361.66
   unit                 endpoints    tns (ps) worst (ps)  worst endpoint
   u_sequencer                 74     -5006.5     -134.1  u_sequencer.coef_write_data[24]$_DFFE_PP_/D
   u_egress                  1956    -93330.9      -95.6  u_egress.rc_store[9][97]$_DFFE_PP_/D
   che                          2       -24.3      -15.4  scan_out[1]

- ``u_sequencer``: the fc ingress. ``fc_valid`` arrives at 470 ps and drives about 130 loads through
  three buffers before it reaches the c1 word register (``coef_write_data``), five levels further on.
- ``u_egress``: the rc store. ``rc_ready`` arrives at 520 ps and reaches the write enables of all 16
  entries of the rc store through an AND3 and a buffer tree.
- ``scan_out[1]``: the last flop of chain 1 drives the port before repair with a 612 ps slew. The
  port has 40% of the period in mode func.

The whole loop (lanes, re-estimator, generator) met timing, so what is left is port logic.

.. code-block:: text

   repair_setup: before
   wns max -129.97
   tns max -97069.88
   [INFO RSZ-0094] Found 2028 endpoints with setup violations.
   [INFO RSZ-0051] Resized 346 instances: 72 up, 0 up match, 0 down, 274 VT
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0049] Cloned 6 instances.
   repair_setup: after
   wns max -0.02
   tns max -0.02

The egress endpoints share one enable tree, so a few hundred swaps cleared all of them. The last
endpoint is the ``fc_ready`` flop of the sequencer, at -0.02 ps, reached from ``fc_valid`` through
17 cells, all of them now SLVT. Legalization after the repair moved no cell more than 0.5 um.
The stage took 7 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
     - setup repair
   * - worst setup, mode func (ps)
     - -134.1
     - -130.0 (flow SDC)
     - -0.02
   * - total negative setup (ns)
     - -98.4
     - -97.1 (flow SDC)
     - -0.00002
   * - standard-cell area (um2)
     - 13,866
     - 13,881
     - 13,886
   * - SLVT cells
     - 2.8%
     -
     - 3.1%

Hold was not judged after the repair. At the slow corner with ideal clocks it reads +40 ps, which
says nothing about the fast corner after the tree. The run shows that the egress and the fc
ingress were the only structures that placement left short, and that the flow can close them
without a change to the constraints. The next RTL changes exactly these two structures, and run 08
repeats the stage on it.
