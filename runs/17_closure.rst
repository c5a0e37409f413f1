Closure run: new grid, tree by groups, names through synthesis, ECO that inserts cells
==================================================================================

Run 17 took the RTL with the two changes after the freeze (run 12's carry-save bits, and the
register bank's response flops on the ``hresetn`` pin) from synthesis to GDS with every closure
change of this round: synthesis that keeps the flops' names (run 12), the power grid of run 16,
the clock tree by groups and scan chains by tree (run 13), and the ECO stage that swaps, resizes
and inserts cells on the routed database (run 14 and this run). Every stage was rebuilt from
synthesis in the kept build folder, whose older stage results were deleted before their stages
ran, so that nothing of run 11 was read. Figures are at SS in mode func unless a line says
otherwise; times are wall clock on 15 cores at 8 threads, 12 for detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis (``1_2_yosys``)
     - 4 min 9 s
     - 0.6 GB
     - 91,360 logic cells, names kept
   * - floorplan, grid, global placement, scan stitching
     - 13 min
     - 2.1 GB
     - utilization 52.0%; 16 chains (15 of 978 to 979 flops, one of 147 on ``hclk``); the
       sources of ``signoff/che.toml`` lie on the new M9 straps (floorplan check)
   * - resizing, legalization, setup repair
     - 3 min
     - 1.4 GB
     - 6 cells resized
   * - clock tree and repair (``4_1_cts``)
     - 5 min 40 s
     - 2.2 GB
     - 2,719 hold buffers; group means 448.1 to 478.1 ps (30.0 ps apart); setup -3.8 ps
       with placement parasitics
   * - global routing and repair (``5_1_grt``)
     - 9 min 51 s
     - 3.2 GB
     - no overflow (16.9% of the resources); 167 hold buffers, 12 buffers for setup
   * - detailed routing (``5_2_route``)
     - 43 min 34 s
     - 38.2 GB
     - 0 violations after 7 iterations, 560,965 um of wire, 1,022,730 vias, no antenna violation
   * - ECO (``5_4_eco``), run 17
     - about 20 min
     - 21 GB
     - see below
   * - final report and GDS
     - 5 min 9 s
     - 3.8 GB
     - ``6_final.gds``

A first detailed route was killed by the kernel's out-of-memory killer at 34.4 GB, 14 minutes in,
while another session's sign-off run shared the machine. It was started again alone.

ECO of run 17
-------------

The flow's extraction of the routed layout read setup -5.3 ps (``u_sequencer.coef_write_data[1]``)
and hold +0.6 ps. Two faults of the new setup part showed in its first tries and were fixed:

- ``find_timing_paths -to`` returns the first path group's path, which for
  ``u_sequencer.rc_reserved[4]`` was a ``test_mode`` bound with 332 ps to spare, so the swaps
  worked on the wrong cells. The stage now takes each endpoint's worst path (``-sort_by_slack``).
- On the right path (``rc_ready`` to ``rc_reserved[4]``, +2.8 ps) every cell was already SLVT. A
  smaller drive helped most: ``XNOR2x2`` to ``XNOR2x1`` gave +4.8 ps by unloading its driver, and
  the input buffer ``BUFx12f`` to ``BUFx6f`` +1.6 ps. Resizing therefore tries every allowed drive
  of the cell's function, and keeps one that gains 0.5 ps without making the cell's hold worse.

The ECO made 15 swaps and 2 resizes, added 2 hold buffers and routed 9 nets again (753 s, 0
violations). Its own check read setup +9.9 ps and hold +5.1 ps.

Sign-off of run 17
------------------

``make -k -j 4 signoff SIGNOFF_ARGS=--record`` on commit 13933cd, 29 min 38 s:

.. code-block:: text

   FAIL  crossings    8 of 10 items passed
         fail other/hresetn: hresetn, u_regbank.ready_q*, u_regbank.resp_q*: matches no crossing
         fail reset/rst_core_n: hresetn to u_regbank.hreadyout: stage 1 of 2 (u_regbank.hreadyout)
              must feed one flip-flop of its own clock and nothing else
   FAIL  slack        30 of 36 items passed
         fail hold/func/SS: -0.012923 ns (at least 0), scan_in[2] to u_egress.rc_store[7][90]$_DFFE_PP_/SI
         fail hold/func/FF: -0.009504 ns (at least 0), ms_data[7] to u_sequencer.sample_write_data[7]$_DFFE_PP_/D;
              77 of 30354 endpoints miss, by 0.2379 ns in all
   FAIL  ir           2 of 4 items passed
         fail pending/drop/VDD: nothing fails under the pending row che:ir:drop/VDD: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/rule/M6.W.2: nothing fails under the pending row che:drc:rule/M6.W.2: remove the row
   SIGNOFF FAIL che (not signed off): 24 passed; failed: crossings, ir, drc, slack

- The grid closed both of its items: static drop 2.23% (15.6 mV, the worse rail) against 3%, and
  no M6.W.2 marker (``drc`` 0 violations). Their pending rows were removed.
- ``rtl`` passed 6 of 6 and ``equiv`` 6 of 6 on the final layout, with gatesim 24 of 24.
- Setup: +10.0 ps at SS (TT +126.2, FF +172.8); shift +533.0 ps at SS.
- ``clocks`` 16 of 16: clock skew 71.2 ps, port skew 45.4 ps, clock-pin slew 44.8 ps.
- Crossings: the response flops are named ``u_regbank.hreadyout`` and ``u_regbank.hresp`` in the
  netlist, after the ports that they drive, so the entry matched nothing and the reset check took
  the pin as a reset synchronizer. The entry now names them; ``signoff run --only crossings`` then
  passed 10 of 10 on the same layout.
- Hold: every failing endpoint starts at an input port. The flow's SDC references port delays to
  one register chosen for both corners together, while the sign-off command, with one corner
  loaded, takes the register nearest that corner's mean arrival: at FF that was a register of the
  ``u_coef_gen`` group at 232 ps, 50 ps before the free-tree register that captures ``ms_data[7]``.
  The ECO's own figure for that endpoint was +5.5 ps, so the two differ by 15 ps at FF, and by
  24 ps for ``scan_in[2]`` at SS. The ECO now mends an endpoint whose worst hold path starts at an
  input port to 30 ps (``CHE_ECO_PORT_HOLD_MARGIN``), and run 18 repeats the ECO and the sign-off.

Run 18: the port-hold ECO and the sign-off that passed
------------------------------------------------------

Run 18 repeated only the ECO on run 17's routed database, with the port hold margin, then
``make -k -j 4 signoff SIGNOFF_ARGS=--record`` on commit 4bd56d8 (30 min 29 s with the final
report and GDS):

- The ECO's analysis found 143 endpoints under 5 ps of hold, or under 30 ps from an input port, at
  either corner. It made 138 threshold-voltage swaps (hold and setup together) and 2 resizes
  (``input377`` to ``BUFx6f``, ``_166289_`` to ``XNOR2x1``), and added 228 ``BUFx2_ASAP7_75t_R``
  hold buffers, 1 to 4 ahead of a pin. 230 cells moved or were added and 360 nets were routed
  again: 792 s of detailed routing at 12 threads and a clip of 14 gcells, 22.6 GB, 0 violations.
  Its own check read setup +9.8 ps and hold +4.8 ps.
- The sign-off command:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS che: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- The project's checks in the same ``make signoff`` passed: ``scripts/scan_shift`` (16 chains,
  979/978 and 147 flops), ``scripts/four_state_reset``, ``scripts/clock_slew`` (57.0 ps worst, at
  SS, against 60), ``scripts/check_cells`` (SLVT 3.31%, utilization 53.25%) and
  ``scripts/check_no_256x128`` (80 files, none names the withdrawn macro).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 17
     - Run 18
   * - setup, SS, func
     - +6.1 ps
     - +10.0 ps
     - +10.0 ps
   * - hold, worst corner
     - +3.0 ps (FF)
     - -12.9 ps (SS)
     - +1.0 ps (FF)
   * - hold buffers in the final layout
     - 6,643
     - 2,888
     - 3,114
   * - placed cells
     - 103,834
     - 100,271
     - 100,497
   * - static drop, worse rail
     - 4.996% (VDD)
     - 2.23% (VSS)
     - 2.23% (VSS)
   * - DRC violations
     - 174 (M6.W.2)
     - 0
     - 0
   * - ``rtl``
     - 903 registers not proved
     - pass
     - pass
   * - clock skew, port skew
     - 71.5, 39.8 ps
     - 71.2, 45.4 ps
     - 71.2, 45.4 ps
   * - power at TT
     - 77.3 mW
     - 76.9 mW
     - 76.9 mW
   * - wire, vias
     - 555,313 um, 1,027,262
     - 
     - 561,131 um, 1,023,652

Hold at FF is +1.0 ps, the thinnest margin of the run. Not run: a single ``make signoff`` from an
empty build folder on this commit; the flow was built stage by stage as described above.
Run 22 (``runs/22_clean_checkout.rst``) later ran it on commit 3c9ba4e and rebuilt the same
databases.

Worst paths of run 18 (``make worst-paths``), mode func:

.. list-table:: 10 worst setup endpoints, mode func, SS
   :header-rows: 1

   * - Slack (ps)
     - Start unit
     - Startpoint
     - End unit
     - Endpoint
   * - +10.0
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[0]$_DFFE_PP_/D``
   * - +17.8
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[5]$_DFFE_PP_/D``
   * - +19.0
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[16]$_DFFE_PP_/D``
   * - +21.6
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[1]$_DFFE_PP_/D``
   * - +21.9
     - u_reestimator
     - ``u_reestimator.estimate_valid$_SDFF_PN0_/QN``
     - u_coef_gen
     - ``u_coef_gen.u_clock_gate.u_icg/ENA``
   * - +25.8
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[12]$_DFFE_PP_/D``
   * - +26.2
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[3]$_DFFE_PP_/D``
   * - +27.3
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[14]$_DFFE_PP_/D``
   * - +28.4
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[15]$_DFFE_PP_/D``
   * - +30.5
     - u_egress
     - ``u_egress.rc_valid$_SDFFE_PN0P_/QN``
     - u_egress
     - ``u_egress.rc_data[20]$_DFFE_PP_/D``

.. list-table:: 10 worst hold endpoints, mode func, FF
   :header-rows: 1

   * - Slack (ps)
     - Start unit
     - Startpoint
     - End unit
     - Endpoint
   * - +1.0
     - fc port
     - ``fc_data[15]``
     - u_sequencer
     - ``u_sequencer.fc_beat[15]$_DFFE_PP_/D``
   * - +1.3
     - ms port
     - ``ms_data[68]``
     - u_sequencer
     - ``u_sequencer.sample_write_data[68]$_DFFE_PP_/D``
   * - +1.4
     - ms port
     - ``ms_data[65]``
     - u_sequencer
     - ``u_sequencer.sample_write_data[65]$_DFFE_PP_/D``
   * - +1.4
     - ms port
     - ``ms_data[126]``
     - u_sequencer
     - ``u_sequencer.sample_write_data[126]$_DFFE_PP_/D``
   * - +1.6
     - ms port
     - ``ms_data[62]``
     - u_sequencer
     - ``u_sequencer.sample_write_data[62]$_DFFE_PP_/D``
   * - +1.6
     - ms port
     - ``ms_data[114]``
     - u_sequencer
     - ``u_sequencer.sample_write_data[114]$_DFFE_PP_/D``
   * - +1.7
     - fc port
     - ``fc_data[101]``
     - u_sequencer
     - ``u_sequencer.fc_beat[101]$_DFFE_PP_/D``
   * - +1.7
     - ms port
     - ``ms_desc[10]``
     - u_sequencer
     - ``u_sequencer.beat_desc[10]$_DFFE_PP_/D``
   * - +1.7
     - fc port
     - ``fc_data[125]``
     - u_sequencer
     - ``u_sequencer.fc_beat[125]$_DFFE_PP_/D``
   * - +1.8
     - ms port
     - ``ms_data[33]``
     - u_sequencer
     - ``u_sequencer.sample_write_data[33]$_DFFE_PP_/D``
