Run 23: scan enable and capture timed in mode shift
===================================================

Until this run ``constraints/che_shift.sdc`` held ``scan_en`` at 1 by case analysis, so the enable
network, its change from shift to capture and the capture cycle itself were timed in no mode. We
made ``scan_en`` an input of mode ``shift``, timed against both shift clocks with the 3.0 ns shift
budget (``-max`` 3000 and ``-min`` 0 at each clock's mean arrival), and ran the sign-off command's
timing group on the layout of run 22, which is unchanged: ``signoff run signoff/che.toml --only
timing``, each attempt with its own ``--out``.

First attempt
-------------

``scan_en`` took an input delay from each clock (``-add_delay`` for the second). The crossing bounds
of the mode were still written from clock to clock, so they also took the ``clk_core`` delay of
``scan_en`` to the ``hclk`` flops, and the other way round:

.. code-block:: text

   fail setup/shift/SS: -3.0957 ns (at least 0), scan_en to u_regbank.captured_addr[9]$_DFFE_PP_/SE;
        14838 of 45182 endpoints miss, by 4.019e+04 ns in all

The run's ``exceptions`` check also failed, on three exceptions without a reason at lines 73, 75 and
86. That was our fault, not the SDC's: the file was edited while the run read it, and the lines
moved. The next runs read a file that did not change.

Second attempt
--------------

The two cross terms were cut by ``set_false_path -setup -from CLOCK -through scan_en -to OTHER``.
Slack passed, 36 of 36, but the command found the crossings unbounded, as it should:

.. code-block:: text

   fail crossings/shift: clk_core to hclk: no bound on the paths to u_config_cdc.count_busy$_SDFF_PN0_/SE,
        u_config_cdc.count_index[0]$_DFFE_PP_/SE and 145 more; hclk to clk_core: no bound on the paths
        to _177997_/SE, _177998_/SE and 14689 more

A path from an input that a clock's delay launches is a crossing when another clock captures it,
and a false path removes its bound.

Third attempt
-------------

The crossing bounds of mode ``shift`` now start at the registers of each clock
(``set_max_delay 941.18 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks
clk_core]`` and back). The functional crossings between registers keep their bound of one
``clk_core`` period, and ``scan_en`` is timed to the flops of the other clock as a synchronous
path at 10 ns with its shift budget. The hold false paths between the two clocks stay, so
``scan_en`` is held for hold against each flop's own clock.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL che (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - Figure, mode ``shift``
     - ``scan_en`` constant (run 22)
     - ``scan_en`` timed (run 23)
   * - worst setup, SS, TT, FF (ps)
     - +532.8, +656.0, +721.1
     - +532.8, +656.0, +721.1
   * - worst hold, SS, TT, FF (ps)
     - +3.3, +2.7, +1.0
     - +3.3, +2.7, +1.0
   * - timed endpoints, both modes
     - 61,388
     - 76,226
   * - excepted endpoints
     - 608
     - 15,446
   * - exceptions
     - 15
     - 14
   * - port skew (ps)
     - 45.4
     - 47.3

The worst paths of the mode are those of run 22. Setup is the crossing from
``u_config_cdc.count_index[1]`` (``hclk``) to ``u_config_cdc.counter_value[27]`` (``clk_core``)
under its bound of one ``clk_core`` period. The ten worst hold endpoints at FF are capture paths
from the stream inputs, as in mode ``func``, since their ``-min`` 0 input delay is the same
(``make worst-paths`` on the release check of run 24):

.. list-table::
   :header-rows: 1

   * - Hold, FF (ps)
     - Startpoint
     - Endpoint
   * - +1.0
     - ``fc_data[15]``
     - ``u_sequencer.fc_beat[15]$_DFFE_PP_/D``
   * - +1.3
     - ``ms_data[68]``
     - ``u_sequencer.sample_write_data[68]$_DFFE_PP_/D``
   * - +1.4
     - ``ms_data[65]``
     - ``u_sequencer.sample_write_data[65]$_DFFE_PP_/D``
   * - +1.4
     - ``ms_data[126]``
     - ``u_sequencer.sample_write_data[126]$_DFFE_PP_/D``
   * - +1.6
     - ``ms_data[62]``
     - ``u_sequencer.sample_write_data[62]$_DFFE_PP_/D``
   * - +1.6
     - ``ms_data[114]``
     - ``u_sequencer.sample_write_data[114]$_DFFE_PP_/D``
   * - +1.7
     - ``fc_data[101]``
     - ``u_sequencer.fc_beat[101]$_DFFE_PP_/D``
   * - +1.7
     - ``ms_desc[10]``
     - ``u_sequencer.beat_desc[10]$_DFFE_PP_/D``
   * - +1.7
     - ``fc_data[125]``
     - ``u_sequencer.fc_beat[125]$_DFFE_PP_/D``
   * - +1.8
     - ``ms_data[33]``
     - ``u_sequencer.sample_write_data[33]$_DFFE_PP_/D``

The new excepted endpoints are the enable pins under the hold false paths between the clocks, one for each flop and clock gate.
``scan_en`` is now an exception fewer, since its case analysis counted as one. ``signoff run
--only timing --record`` then renewed these figures in ``runs/signoff.csv``.

Paths from scan_en
------------------

``make scan-enable-paths`` times the paths from ``scan_en`` alone, in OpenSTA on the delivered
netlist and SPEF with the shift SDC as signed off, uncertainty included, at SS and FF. They end at
14,838 enable pins, every scan flop and clock gate. The enable's buffer tree is slower than the
spread of the clock tree, so hold at the enable pins is far from binding:

.. list-table::
   :header-rows: 1

   * - Hold, FF (ps)
     - Endpoint
   * - +117.0
     - ``u_sequencer.second_coef[19]$_DFF_P_/SE``
   * - +123.5
     - ``u_sequencer.first_set_b[54]$_DFFE_PP_/SE``
   * - +123.6
     - ``u_sequencer.first_set_a[54]$_DFFE_PP_/SE``
   * - +123.7
     - ``u_sequencer.first_queue[55]$_DFFE_PP_/SE``
   * - +123.7
     - ``u_slicer1.decision[21]$_DFF_P_/SE``
   * - +124.2
     - ``u_sequencer.first_set_b[48]$_DFFE_PP_/SE``
   * - +124.4
     - ``u_sequencer.first_set_a[48]$_DFFE_PP_/SE``
   * - +124.9
     - ``u_slicer1.decision[39]$_DFF_P_/SE``
   * - +125.0
     - ``u_sequencer.sample_write_data[92]$_DFFE_PP_/SE``
   * - +125.5
     - ``u_sequencer.sample_write_data[93]$_DFFE_PP_/SE``

At SS the worst hold is +164.3 ps at the same flop. The worst setup is +5,972.9 ps at SS and
+6,311.2 ps at FF, at ``u_regbank.captured_addr[9]``, where the ``clk_core`` delay of ``scan_en``
reaches the ``hclk`` flops.

Shift passes with ``scan_en`` timed, so the ECO stage added no hold buffer and the layout is that of
run 22.

Not checked
-----------

- The hold false paths between ``hclk`` and ``clk_core`` also cover the functional crossings in
  capture. A capture that pulses both clocks on one edge leaves the paths between their flops
  unchecked. The integration notes (Modes and test) ask the pattern set to mask them or to capture
  one clock at a time.
- No gate-level simulation of a capture cycle was run. The scan shift simulation of the project
  shifts only.
