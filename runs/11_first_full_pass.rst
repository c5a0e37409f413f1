First full pass: clock tree, routing, GDS and sign-off
=====================================================

This run took the frozen RTL (68de1fb) from the outline of 52% through scan, the clock tree,
global and detailed routing, filler cells, an ECO and GDS, then ran ``make -k -j 4 signoff``:
``signoff run signoff/che.toml`` on every group in both modes and all corners, and the project's own
checks. The flow stages, the tree scripts and the ECO are those of the commit that records this
run. The whole level was rebuilt from an empty build folder on this machine. Unless a line says
otherwise, figures are at the slow corner (SS, 0.63 V, 100 C) in mode func.

Stages
------

Times are wall clock on 15 cores, at 8 threads (12 for detailed routing), from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis, floorplan, placement, setup repair
     - about 17 min
     - 2.2 GB
     - 95,851 cells, setup met with placement parasitics, 3.1% SLVT
   * - clock tree and repair at both corners (``4_1_cts``)
     - 4 min 50 s
     - 2.1 GB
     - 6,430 hold buffers; setup 0.0 ps over the 5 ps margin, hold +9.7 ps
   * - global routing and repair (``5_1_grt``)
     - 10 min 20 s
     - 3.2 GB
     - no overflow, 16.7% of the resources; 213 hold buffers; setup +3.0 ps
   * - detailed routing (``5_2_route``)
     - 44 min 49 s
     - 36.4 GB
     - 0 violations, 555,313 um of wire, 1,027,262 vias, no antenna violation
   * - ECO (``5_4_eco``)
     - 2 min 50 s
     - 
     - 13 threshold-voltage swaps on data paths, 5 on clock buffers
   * - final report and GDS
     - 6 min 44 s
     - 3.7 GB
     - ``6_final.gds``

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

ECO on the routed database
--------------------------

The flow's own extraction of the routed database (``5_4_eco.log``, before the ECO) read setup
+11.9 ps and hold -2.0 ps at the slow corner (``u_sequencer.pilot_queue[49]`` scan input) and
-7.5 ps at the fast corner (``ms_data[86]`` to ``u_sequencer.sample_write_data[86]``). The first
sign-off run below read -0.017 and -6.5 ps on the same two endpoints, so the flow's extraction is
1 to 2 ps the more pessimistic.

The first ECO repaired hold with ``repair_timing`` (112 buffers) and routed the touched nets with
incremental global routing. In a session of its own on the routed database, that routing reported
congestion and gave guides with which detailed routing ripped up the whole design: 1,075,319
violations at 30% of the first pass at 40 GB, when it was stopped. The ECO stage now swaps threshold
voltages only (``flow/eco.tcl``, settings in ``flow/eco.mk``: hold margin 3 ps, setup margin 10 ps),
which moves no cell and no wire:

- on the worst hold path of each of the 16 endpoints under 3 ps, cells go from LVT to RVT while the
  cell's setup slack keeps 10 ps: 13 swaps, 12 of them input and macro-pin buffers;
- ``sample_write_data[86]`` was still at -3.9 ps, because its register is clocked about 36 ps after
  the clock's mean arrival at the fast corner, from which the port's input delay counts. The clock
  buffers above it and above two other short endpoints went from LVT to SLVT, each kept only if no
  other endpoint fell under the margin and the worst setup slack stayed at 10 ps or more: 5 swaps.

After the ECO the flow's extraction read setup +11.9 ps and hold +2.0 ps. Five clock buffers are
now SLVT, against the plan's LVT tree; this is listed in ``signoff/pending``.

The first database that the ECO wrote came from the session that had extracted it. Its DEF was half
the size of the routed one's (62.6 against 116.6 MB), KLayout joined short-edged M2 paths while
streaming it, and the sign-off command's ``lvs`` found 21 wires, vias or pins of the database
missing from the GDS (``gds/wires``). The same sign-off run passed ``slack`` (36 of 36) on that
layout, and was then stopped. The ECO now writes its swaps to a list, and
``flow/eco_apply.tcl`` applies them to the routed database in a session that reads nothing else.

Sign-off
--------

The first sign-off run, on the routed layout without the ECO (31 min 33 s), failed ``slack``,
``sdc``, ``constrained``, ``ir``, ``drc``, ``rtl`` and ``record``:

.. code-block:: text

   FAIL  slack        30 of 36 items passed
         fail hold/func/SS: -1.7e-05 ns, scan_in[6] to u_sequencer.pilot_queue[49]$_DFF_P_/SI
         fail hold/func/FF: -0.006495 ns, ms_data[86] to u_sequencer.sample_write_data[86]$_DFFE_PP_/D
   FAIL  constrained  18 of 19 items passed
         fail port_hold: 1 ports are timed against a clock for setup, with hold cut: rst_core_n
   FAIL  sdc          22 of 23 items passed
         fail input_delay/shift: rst_core_n: [-0.4398, -0.4398] ns against the mean clock arrival at SS
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.9956 % (at most 3), 35 mV at che_macro_clkbuf_6_1 (186.462, 3.51)
         fail drop/VSS: 3.6891 % (at most 3), 25.8 mV at u_dec_mem.u_macro (134.224, 24.456)
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 174 of 'Max. vertical width of M6 : 640nm'; stock blocks have none
   FAIL  rtl          4 of 6 items passed
         fail registers: 903 of 14676 registers' next states differ from the RTL
         fail macros: 8 of 750 macro inputs differ from the RTL
   ERROR record       runs/signoff.csv has no row for che

The ECO answers ``slack``. In shift mode ``rst_core_n`` reached the stream handshake outputs with
only a setup check; the shift SDC now holds both resets high by case analysis, which is what the
test program must do, since with ``test_mode`` high a reset reaches its registers straight from the
pin and a low reset would clear the chains (the scan shift bench ties both high). The second run
records its figures in ``runs/signoff.csv``.

The second run, on the final layout after the ECO with the swaps applied by ``flow/eco_apply.tcl``
(``make -k -j 4 signoff SIGNOFF_ARGS=--record``, 31 min 33 s, on commit 975b76e), ended:

.. code-block:: text

   SIGNOFF OPEN che (not signed off): 25 passed; open: rtl, ir, drc; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. list-table:: Slack of the final layout (ps), sign-off ``slack`` with extracted parasitics
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +6.1
     - +107.7
     - +153.3
     - +8.9
     - +9.0
     - +3.0
   * - shift
     - +503.0
     - +632.4
     - +703.3
     - +8.9
     - +9.0
     - +3.0

Other figures of that run:

- ``lvs`` 7 of 7 (metal and vias traced to every pin; the macros are black boxes taken as their LEF
  pins); ``routing`` 6 of 6; ``antenna`` not applicable, since the kit has no antenna rules (the
  flow's ``check_antennas`` found no violation).
- ``drc``: 174 markers of M6.W.2 (M6 wider than 640 nm) in the 90 of the die's 450 windows that the
  deck ran on; 24,714 markers in 16 rules that stock blocks break too are not judged. The markers
  lie on the rows of the M8 straps at the M5 strap positions, where pdngen stacks vias from M5 up
  to the 1.6 um M8 straps (read from their places, not traced in the layout).
- ``ir``: VDD 4.9959% (35.0 mV) at ``che_macro_clkbuf_6_1`` (186.46, 3.51), VSS 3.6893% (25.8 mV)
  at ``u_dec_mem.u_macro`` (134.22, 24.46), against 3%, with the 14 bump points of each net as
  sources. The flow's own drop analysis, fed over all top straps, read 33.3 mV (5.28%).
- ``power``: 77.27 mW at TT, of which the ten macros 40.0 mW (4.0 mW each with the limit file's
  1.0 mW added), the clock 9.5 mW and leakage 1.38 mW.
- ``clocks`` 16 of 16: clock-pin slew 44.0 ps at TT, clock skew 71.5 ps, port skew 39.8 ps.
- ``rtl``: 903 of 14,676 registers differ from the RTL or have no partner (163 differ, among them
  the lanes' carry-save product registers and ``u_regbank.hrdata``; 740 unmatched), and the write
  enables of the eight sample-memory macros differ; ``equiv`` (final against synthesized) passes 6
  of 6 and ``gatesim`` passes 24 of 24 on the synthesized and the final netlist. The cause is not
  found yet.
- ``bench`` 16 of 16, ``coverage`` 99.5% of lines and 99.0% of branches, ``mutants`` 30 of 30 and
  17 of 20 (control survivors 96, 101 and 104), ``crossings`` 9 of 9, ``equiv`` 6 of 6.
- Size: 99,104 cells synthesized (91,106 logic), 103,834 placed, 14,450 um2 of cells, 53.81% of
  the core with the macros; 555,314 um of wire and 1,027,262 vias.

The open items stand in ``signoff/pending``; ``runs/signoff.csv`` holds the recorded figures.

The project's own checks
------------------------

All ran inside ``make -k -j 4 signoff`` on the final layout:

- ``scripts/scan_shift``: 16 chains of 979, 979, 978, 979, 979, 979, 979, 978, 979, 979, 979, 979,
  978, 979, 979 and 150 flops shifted in mode shift on the final netlist, no wrong bit.
- ``scripts/four_state_reset``: no control output unknown after reset in either release order
  (``ms_ready`` first high 13 and 65 cycles after the core reset).
- ``scripts/clock_slew``: every clock-network pin under 60 ps in 6 sessions (two modes, three
  corners) on the extracted parasitics.
- ``scripts/check_cells``: 103,785 cells, 3.01% SLVT; utilization 53.81% in the final layout and
  52.35% at the floorplan.
- ``scripts/check_no_256x128``: 64 netlists, DEF and databases of the build folder, none names the
  withdrawn macro.

``make test-checks`` (1 min 5 s) showed each check failing on its bad input: a clock tree with a
leaf buffer swapped for a weak one (``clock_slew: over func slow clkbuf_4_10__f_hclk/Y rise 102.6
ps``), 30% SLVT (``check_cells: FAIL SLVT share 30.00% is over 25%``) and a shrunk floorplan
(``check_cells: FAIL floorplan utilization 58.16% is not within 1 point of 52%``).

Layout
------

``runs/che_final.png`` shows the routed layout (signal wiring on M2 to M7, M9 straps and pins; the
macros along the south edge), from ``make picture PICTURE_ODB=.../6_final.odb
PICTURE_PNG=runs/che_final.png PICTURE_ROUTED=1``.

CI
--

``.ci/run`` on a clean clone of commit 10ae4c5 with an empty HOME: ``model``, ``unit``, ``bench``
(the sign-off command's bench, mutants and coverage), ``place``, ``early`` and ``test`` passed,
6 passed and 0 failed, in 24 min 27 s.
