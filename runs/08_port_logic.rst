Placement of the shallow port logic
===================================

The RTL changed the ready and valid logic of the stream ports, so that ``fc_valid``, ``ms_valid``,
``dec_ready`` and ``rc_ready`` reach only shallow cones. This run took that RTL through
``make ci`` from a clean copy of the repository (see run 09) and then through ``make repair`` and
``make placed-timing`` on the same build. The outline stayed at 293.22 x 146.61 um and the chains at
978 and 979 flops (chains 0 to 14) and 150 (chain 15).

At global placement, in mode func at the slow corner:

.. code-block:: text

   wns max -76.29
   tns max -302.48
   unit                 endpoints    tns (ps) worst (ps)  worst endpoint
   u_sequencer                  5      -244.5      -76.3  u_sequencer.rc_reserved[4]$_SDFF_PN0_/D
   che                          2       -58.0      -36.2  scan_out[4]

The egress and the fc ingress of run 07 are gone from the list, and the total negative slack fell
from 98 ns to 0.3 ns. What remained:

- ``u_sequencer``: the rc credit count (``rc_reserved``). ``rc_ready`` arrives at 520 ps and passes
  the input buffer, an AND2, two buffers and seven levels of the reserve arithmetic before the
  register.
- ``scan_out[4]``: the last flop of chain 4 (``u_reestimator.average_carry_q_11[25]``) drives its
  own four loads and the 51 fF route to the east edge, with a 639 ps slew before repair. In mode
  func the port has 40% of the period.

After the flow's resizing, which buffers every net over its slew limit, the setup repair had four
endpoints left:

.. code-block:: text

   repair_setup: before
   wns max -75.49
   tns max -197.60
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 11 instances: 3 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0040] Inserted 1 buffers.
   repair_setup: after
   wns max 0.00
   tns max 0.00
   repair_setup: 95834 cells, 2956 SLVT (3.1%)

After the repair no endpoint fails in mode func. The endpoints within 50 ps of failing are:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints under 50 ps
     - worst slack (ps)
     - worst path
   * - ``u_sequencer``
     - 3
     - 10.0
     - ``rc_ready`` to the rc credit count ``rc_reserved[4]``, 11 cells
   * - ``u_egress``
     - 120
     - 21.1
     - ``rc_ready`` through an OA21 and two buffers (fanout 28) to the rc output register
       ``rc_data[122]``
   * - ``u_coef_gen``
     - 1
     - 45.3
     - the pilot reciprocal's normalization, from ``energy_3`` to ``mantissa_4`` (a stage of
       ``u_pilot_recip``), 16 cells with a fanout of 14 early on

So the placed design's critical paths are the rc stream's reverse handshake, which carries the
stream's 520 ps budget, and after it one reciprocal stage with about 45 ps to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
     - setup repair
   * - worst setup, flow SDC (ps)
     - -75.9
     - -75.5
     - 0.0
   * - total negative setup (ns)
     - -0.20
     - -0.20
     - 0.0
   * - standard-cell area (um2)
     - 13,849
     - 13,862
     - 13,863
   * - cells
     - 100,939
     - 101,015
     - 101,016

``make repair`` took 6 minutes in all. Hold was not judged after the repair (+39 ps at the slow corner with ideal clocks, which
says nothing about the fast corner after the tree). The picture ``che_placed.png`` shows this
database.
