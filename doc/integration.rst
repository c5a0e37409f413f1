che integration notes
=====================

``che`` is delivered to chip integration as a hard block: a flat ASAP7 layout of 293.22 x 146.61 um
with ten ``fakeram_256x64`` macros along its south edge. The four streams run on ``clk_core``
(1.0625 GHz) and the AHB-Lite slave on ``hclk`` (400 MHz), asynchronous to each other. What the
block does at its ports is specified in the interface specification, and these notes do not repeat
it. They give what the chip needs to place, supply, clock and time the block.

Unless a line says otherwise, figures are from run 18: the final layout of commit 4bd56d8, its
sign-off run, and ``make handoff`` on that layout. Run 22 rebuilt the same layout from a clean
checkout. The timing models, their check and the timing of ``scan_en`` in mode ``shift`` are those
of release 1.1 (run 24, on the layout of run 22). Release 1.2 (run 28) is that layout with the
functional ECO of ``doc/eco.rst``, which changes only the AHB-Lite slave's two response flops and
their neighbourhood, and its figures equal release 1.1's except where these notes say. Both
releases are signed off. ``make handoff`` builds the views of release 1.2, and ``make handoff
HANDOFF_LAYOUT=base`` those of release 1.1.

Views
-----

``make handoff`` builds every view into ``build/handoff`` after ``make signoff``. It takes the final
database and GDS whose hashes the last sign-off run recorded, and stops if either has changed since,
so the views always describe the layout that was judged. The parasitics are that sign-off run's own
extraction, and its copies of the clock-gate libraries stand in for the kit's, which pass no clock
edge through a gate whose test enable is held high. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``che.gds``
     - the layout that the sign-off run judged
   * - ``che.lef``
     - abstract: outline, every pin with its layer and shape as placed, the M9 supply pins, and
       obstructions on every layer that holds a shape
   * - ``che_MODE_CORNER_max.lib``, ``che_MODE_CORNER_min.lib``
     - timing models of modes ``func`` and ``shift`` at SS, TT and FF, the latest and the earliest
       figures of each arc (Timing models)
   * - ``che.v``, ``che_physical.v``
     - final netlist without fillers, taps, decaps and supplies, and with all of them
   * - ``che_SS.spef``, ``che_TT.spef``, ``che_FF.spef``
     - parasitics of each corner
   * - ``che_func_*.sdc``, ``che_shift_*.sdc``
     - each mode's constraints at each corner, as the sign-off timing read them (ps and fF)
   * - ``che.pins``
     - the pin order, a copy of ``flow/che.pins``

``scripts/check_views`` runs at the end of the target. It fails unless the LEF, both netlists and
the twelve models have the same ports with the same directions and the same supply pins, the LEF
pins follow the pin order edge by edge, and every arc of every model bounds the sign-off timing of
its mode and corner (Timing models). ``make test-views`` shows it failing on a renamed pin, on a
setup arc made 3 ps optimistic, on two swapped pins and on a missing ``_min`` model.

Outline and pins
----------------

The die is 293.22 x 146.61 um (42,988.98 um2) with its origin at the lower left, and the core lies
3.24 um inside every edge. The block may be placed in R0, MX, MY or R180. A turn by 90 degrees would
put its routing directions across the chip's.

Every signal pin is a shape of 24 x 288 nm on the die edge: on M5 at the north edge, on M4 at the
west and east edges. The south edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - From (um)
     - To (um)
     - Pitch (um)
     - Order, west to east or south to north
   * - north
     - 586
     - M5
     - x 6.192
     - x 286.992
     - 0.480
     - the four stream groups below
   * - west
     - 88
     - M4
     - y 4.368
     - y 142.176
     - 1.584
     - ``hclk hresetn hsel hready htrans[0:1] hwrite hsize[0:2] haddr[0:11] hwdata[0:31]
       hreadyout hresp hrdata[0:31]``
   * - east
     - 34
     - M4
     - y 5.952
     - y 140.592
     - 4.080
     - ``test_mode scan_en scan_in[0:15] scan_out[0:15]``

The pin order that the floorplan reads, ``flow/che.pins``, is the delivered pin order. Each bus in
it runs from bit 0 upwards.

Along the north edge the pins follow the frame-transpose buffer's lane interleave. A beat carries
four sample positions, and position ``p`` is bits ``[32p+31:32p]`` of ``ms_data``, ``fc_data`` and
``rc_data`` and bits ``[40p+39:40p]`` of ``dec_data``. Each position has a group of its own, so
that a sample, its first-pass coefficient, its decision and its refined coefficient enter and leave
within one 65 um span, and no bus crosses another at the top:

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - Pins, west to east
   * - position 0
     - 6.192 to 70.992
     - ``ms_data[0:31] fc_data[0:31] dec_data[0:39] rc_data[0:31]``
   * - position 1
     - 71.472 to 136.272
     - ``ms_data[32:63] fc_data[32:63] dec_data[40:79] rc_data[32:63]``
   * - control
     - 136.752 to 156.432
     - ``ms_desc[0:31] ms_valid ms_ready fc_valid fc_ready clk_core rst_core_n dec_valid dec_ready
       rc_valid rc_ready``
   * - position 2
     - 156.912 to 221.712
     - ``ms_data[64:95] fc_data[64:95] dec_data[80:119] rc_data[64:95]``
   * - position 3
     - 222.192 to 286.992
     - ``ms_data[96:127] fc_data[96:127] dec_data[120:159] rc_data[96:127]``

Supplies
--------

``VDD`` and ``VSS`` are the block's own M9 straps, 1.8 um wide, running north to south from
y = 3.231 to 143.379 um. The nets alternate every 2.8 um, and each has 51 straps: ``VSS`` with left
edges at x = 4.34 + 5.6k um (up to 284.34), ``VDD`` at x = 7.14 + 5.6k um (up to 287.14). The M8
straps below them run east to west and are not pins. The chip connects to the M9 straps only.

The sign-off analysis takes the supply from bumps of 16 um at a 50 um pitch, nine a net, VDD and
VSS alternating. Each bump feeds every M9 strap of its net under it at the bump's centre line,
which gives ``VDD`` 27 source points and ``VSS`` 24 (the ``[power]`` table of the sign-off
configuration, which ``make power-sources`` prints for the outline).

The specification holds the static drop to 3% per rail, and in a hierarchy the levels' drops add.
The block takes its 3% (21 mV of 0.7 V at TT) from those bump points to its cells, so the chip's
bumps and anything above M9 must stay within the rest of the chip's budget. In run 18 the block
drops 1.47% (10.3 mV) on ``VDD`` and 2.23% (15.6 mV) on ``VSS`` at 76.9 mW, within its share. These
figures are estimates, because the macros' power is the 4 mW per macro that the specification
assumes.

Clocks
------

The insertion delay is the time from the clock pin to the clock pins of the registers, earliest
and latest, for a rising edge at the pin, with the sign-off derates and without the delay of the
driver outside. It is the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of mode
``func`` in run 24. The mean arrival is that of the sign-off timing, with a ``BUFx4_ASAP7_75t_R``
driving the port, and the port budgets below count from it (run 18).

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Insertion SS (ps)
     - Insertion TT (ps)
     - Insertion FF (ps)
     - Mean arrival SS, TT, FF (ps)
   * - ``clk_core``
     - north, x 154.04
     - 941.18 ps
     - 348.7 to 512.2
     - 262.4 to 385.9
     - 212.9 to 315.1
     - 409.3, 307.1, 250.0
   * - ``hclk``
     - west, y 4.38
     - 2.5 ns
     - 79.3 to 102.7
     - 61.0 to 80.3
     - 51.0 to 67.9
     - 96.5, 74.5, 62.6

The chip's clock tree must treat each clock pin of ``che`` as a sink with that insertion delay
behind it, so that the chip's registers at the stream and AHB ports are clocked at the block's mean
arrival. The inside of the block holds every clock pin under 60 ps of slew at every
corner. The clock ports load the chip's tree with 5.0 fF (``clk_core``) and 2.7 fF (``hclk``) at SS.

Resets
------

Each reset pin is asynchronous to the clocks. Its fall and its rise both reach the logic of its
domain through a two-flop synchronizer on its own clock, while the four stream handshake outputs
(``rst_core_n``) and, from release 1.2, the AHB-Lite response (``hresetn``) follow the pin at once.
The chip needs no synchronizer of its own. Both clocks must run at all times, during either reset
too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum low time
     - Domain
   * - ``rst_core_n``
     - north, x 154.52
     - 16 ``clk_core`` cycles
     - the streams, the core and its configuration copies
   * - ``hresetn``
     - west, y 5.96
     - 4 ``hclk`` cycles
     - the register bank and the crossing's bus side

From release 1.2 the two response flops of the AHB-Lite slave are set and cleared asynchronously
by ``hresetn``, so that ``hreadyout`` is 1 and ``hresp`` OKAY at the pins at most 1.5 ns after the
pin falls, at any phase of ``hclk``. From pin to pin this takes 196.1 ps at SS and 101.6 ps at FF
to ``hreadyout``, and 193.8 and 103.0 ps to ``hresp`` (run 28, ``make eco-report``). The timing models carry no arc for it, because ``hresetn`` is
bounded, not clocked, and the sign-off timing leaves the flops' preset and clear arcs out. The master must drive ``htrans`` IDLE from the edge after
``hresetn`` falls until the release, as AHB-Lite asks. The proof that the two flops hold 1 and OKAY
through the release whichever value they take at the release edge (``make eco-proofs``,
``reset_release_async``) rests on that, and on a low time of at least the minimum above. In release
1.1 the flops took the pin at the ``hclk`` edge, so until the first edge after the fall both
outputs kept their value.

The interface specification (Resets) gives what each reset clears. The reset pins are timed as
asynchronous inputs: from the pin to every register they reach within one ``clk_core`` period
(941.18 ps).

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - as the system drives them
     - ``clk_core`` 941.18 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - both held high
     - both 10 ns

Full scan covers every flop in 16 chains. Chains 0 to 14 run on ``clk_core`` and chain 15 on
``hclk``. The scan flop has only an inverted output, so a chain of odd length inverts. The lengths,
from the shift simulation of the final netlist in run 18:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3 to 6, 8 to 11, 13, 14
     - ``clk_core``
     - 979 each
     - inverted
   * - 2, 7, 12
     - ``clk_core``
     - 978 each
     - not inverted
   * - 15
     - ``hclk``
     - 147
     - inverted

Mode ``shift`` covers the shift, the change of ``scan_en`` to capture and back, and the capture
cycle itself. ``scan_en`` is an input of that mode, timed against both shift clocks with the shift
budget, so that the enable network to every scan flop and clock gate is timed for setup and hold,
and so are the capture paths with ``test_mode`` high. Only ``test_mode`` and the two resets are
held by case analysis.

What shift and capture need from the chip:

- ``test_mode`` high throughout, and ``rst_core_n`` and ``hresetn`` high. With ``test_mode`` high
  the reset synchronizers are bypassed, so a low reset would clear the chains.
- both clocks at 10 ns or slower, each chain shifted by its own clock
- ``scan_in`` and ``scan_en`` arriving, and ``scan_out`` taken, within the shift budget of 3.0 ns
  against the mean arrival of the clock (Clocks); ``scan_en`` against both clocks, since it
  reaches the flops and clock gates of both. The earliest change of ``scan_en`` is the mean
  arrival itself (``-min`` 0).
- for capture, ``scan_en`` low for one edge of each clock that captures. The functional crossings
  between ``hclk`` and ``clk_core`` keep their bound of one ``clk_core`` period, as in ``func``,
  and are not timed for hold between the two clocks. A capture that pulses both clocks on the same
  edge therefore leaves the paths between their flops unchecked, and the pattern set must mask
  them or capture one clock at a time.
- ``che_shift_*.sdc`` has the constraints as signed off, and the ``che_shift_*`` models carry them
  to the chip.

In run 23 the sign-off command passed mode ``shift`` with ``scan_en`` timed: worst setup
+532.8 ps at SS, worst hold +1.0 ps at FF (SS +3.3 ps), the same paths as before it was timed. The
paths from ``scan_en`` alone (``make scan-enable-paths``, with the sign-off SDC and uncertainty)
reach 14,838 endpoints, every scan flop's and clock gate's enable. Their worst hold slack is
+164.3 ps at SS and +117.0 ps at FF, at ``u_sequencer.second_coef[19]``, because the enable's
buffer tree is slower than the spread of the clock tree. Their worst setup slack is +5,972.9 ps at
SS, from the ``clk_core`` delay to the ``hclk`` flops of the register bank.

In test mode the macros' chip enables are held low, so no memory is read or written in capture.

Port budgets
------------

Each budget is the outside share of the period, given to the SDC as ``-max`` input or output delay
against the mean clock arrival above. The ``-min`` delay is 0 everywhere. At sign-off every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF, with 5% derates, a setup
uncertainty of 28 ps on ``clk_core`` and 75 ps on ``hclk``, and a hold uncertainty of 8 ps. The
reverse handshake of each stream carries that stream's budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
   * - ``ms_valid``, ``ms_data``, ``ms_desc`` (in), ``ms_ready`` (out)
     - ``clk_core``
     - 380 ps
   * - ``fc_valid``, ``fc_data`` (in), ``fc_ready`` (out)
     - ``clk_core``
     - 470 ps
   * - ``dec_valid``, ``dec_data`` (out), ``dec_ready`` (in)
     - ``clk_core``
     - 425 ps
   * - ``rc_valid``, ``rc_data`` (out), ``rc_ready`` (in)
     - ``clk_core``
     - 520 ps
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 1.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 376.47 ps in ``func``, 3.0 ns in ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 1.0 ns in ``func``, 3.0 ns in ``shift``
   * - ``scan_en``
     - ``clk_core`` and ``hclk``
     - 3.0 ns in ``shift``; constant 0 in ``func``
   * - ``rst_core_n``, ``hresetn``
     - none
     - asynchronous in ``func``, 941.18 ps from the pin to every register inside; held high in
       ``shift``
   * - ``hresetn`` to ``hreadyout`` and ``hresp``
     - ``hclk``
     - from release 1.2, through the response flops' set and clear, timed in ``func`` as an AHB
       output launched at the ``hclk`` edge where the pin arrives (one period less the 1.0 ns
       budget)
   * - ``test_mode``
     - none
     - constant in each mode

Every output comes from a flop. The four handshake outputs pass one AND gate with ``rst_core_n``
after their flop, so that a core in reset offers and accepts nothing.

Keep-outs
---------

- Nothing of the chip may overlap the outline on M1 to M9. The LEF obstructs every metal layer and
  the threshold-voltage layers from y = 1.651 um to the north edge across the full width. The block
  has no shape in the strip below that.
- The pins are reached from outside the outline, on M5 at the north edge and on M4 at the west and
  east edges. The chip's stream buses arrive from the north in the pin order above.
- The chip's power grid meets the block on the M9 straps only.

Timing models
-------------

Each mode has two Liberty models at each corner: ``che_MODE_CORNER_max.lib`` with the latest figure
of every arc and ``che_MODE_CORNER_min.lib`` with the earliest. Both hold the same setup and hold
arcs and differ in the clock-to-output tables and their transitions. The pair of one corner is read
as the late and the early library, in OpenSTA as

.. code-block:: tcl

   read_liberty -max che_func_SS_max.lib
   read_liberty -min che_func_SS_min.lib

We chose two libraries because Liberty gives an arc one table, and a second library for min
analysis is the form that OpenSTA and the usual STA tools read. A chip that reads the ``_max``
model alone times hold at its receiving registers against the latest clock-to-output, which is
later than the earliest by up to 106.6 ps at SS (``scan_out[11]`` at 5 fF, run 24).

Every arc is the block's own sign-off timing of its mode and corner on the final layout: the
extracted parasitics, the 5% early and late derates on every cell and net, the macro's 10%, a
``BUFx4_ASAP7_75t_R`` driving each input and clock pin and the mode's SDC. ``scripts/port_timing.tcl``
reads that timing from the delivered netlist, the SPEF and the SDC in OpenSTA, one corner to a
session, and ``flow/bound_models.py`` writes it into the frame that ``write_timing_model`` gives
(units, operating conditions, buses, and pins with their capacitance).

- Setup and hold at an input are scalars against the capturing edge at the clock pin, the worst
  over every register and clock gate that the input reaches from that clock. ``scan_en`` in mode
  ``shift`` has arcs to both clocks.
- Clock-to-output runs from the clock pin to the output pin, through the block's own net from its
  last cell to the pin, at the load on the pin: 1, 2.5, 5, 10, 20, 40 and 80 fF, each step twice
  the last.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` are the earliest and latest insertion delay
  from the clock pin to the register clock pins (Clocks).
- Each input pin has the total capacitance of its net, pins and wire, at the corner.
- Every figure counts from the end of the chip's driver. OpenSTA puts a driving cell's delay on
  the step from the port to the first cells of its net, and that step, with the few tenths of a
  femtofarad of wire in it, is left to the chip.

What the chip applies, and what it must not apply again:

- The models carry the block's derates, because a setup or hold figure mixes late data with an
  early clock inside the block (and the reverse), which no derate that the chip puts on a timing
  check can reproduce. The chip must therefore not derate the block's arcs. In OpenSTA,
  ``set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_cells INSTANCE]`` keeps the chip's
  global derates off the instance. Setup and hold arcs are timing checks, which
  ``-cell_delay`` leaves alone, so the chip must not set ``-cell_check`` on the block either.
  ``make model-top`` reads the models around one instance: with the chip's 5% on every cell, the
  latest clock-to-output of ``dec_data[5]`` at SS grows from 559.97 to 587.96 ps, and the instance
  derate of 1.0 brings it back (run 24).
- The models carry no clock uncertainty. The chip applies its own once to each path through the
  block's ports, as to its own paths.
- The chip times its own driver into each input pin, its own load on each output and its clock
  tree to the block's clock pins, with propagated clocks. With an ideal clock, OpenSTA takes the
  clock-tree-path arcs as the block's latency and moves every arc by them.
- The arcs hold for the clock slew that a ``BUFx4_ASAP7_75t_R`` gives at each clock pin. A slower
  edge at the pin lengthens the block's clock tree.
- ``rst_core_n`` and ``hresetn`` are bounded, not clocked (Resets). The models carry no arc at
  them, and the chip keeps its delay from the reset source to each pin within what the block's
  bound of 941.18 ps leaves outside it, with the pin's arrival at 0:

.. list-table::
   :header-rows: 1

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``rst_core_n``
     - 269.3
     - 321.1
     - 349.0
   * - ``hresetn``
     - 863.9
     - 887.6
     - 901.0

These are release 1.2's figures (run 28, ``scripts/check_views`` on ``make handoff``). In release
1.1 ``hresetn`` left 813.4, 853.3 and 875.4 ps, because it also reached the response flops'
next-state gates. The same bound covers the reset's way through the gates of the four handshake outputs.

Bounds
~~~~~~

A scalar arc is the sign-off figure itself. Between two load points of a table the chip reads a
straight line, which leaves the measured curve by some amount on every step. The port timing is
therefore also read at the midpoint of each step, and where the line passes on the wrong side of
the curve there (below it for the latest figures, above it for the earliest), both ends of the step
move out by that departure. No load of the table then reads optimistic, to the second order of the
curve, and a load reads pessimistic by at most twice the largest departure over its own step and
the two beside it. On the doubling steps of these tables the largest departure in run 24 was
3.5 ps for clock-to-output and 5.6 ps for a transition, both on the step from 40 to 80 fF; over the
steps near 5 and 15 fF it stays under 1 ps.

``scripts/check_views`` reads every arc of every model at the sign-off driver, at the
specification's load of 5 fF and at 15 fF, and compares it with the port timing of its mode and
corner. It fails on an arc optimistic by more than 1 ps, on a scalar arc pessimistic by more than
1 ps, on a table arc pessimistic by more than 1 ps plus twice the largest departure of its steps
next to the load, on a model arc without a sign-off figure and on a sign-off figure without an arc.
Run 24 compared 8,104 arcs in each ``func`` and 8,120 in each ``shift`` model pair:

.. list-table::
   :header-rows: 1

   * - Arc class
     - Worst optimism, every model (ps)
     - Worst pessimism at SS, TT, FF (ps)
   * - input setup, input hold
     - 0.00
     - 0.00
   * - insertion delay
     - 0.00
     - 0.00
   * - clock-to-output, latest
     - 0.00
     - 0.38, 0.30, 0.14
   * - clock-to-output, earliest
     - 0.00
     - 0.62, 0.62, 0.57
   * - transition, latest
     - 0.00
     - 0.91, 0.63, 0.30
   * - transition, earliest
     - 0.00
     - 1.04, 0.96, 0.97

The two modes give the same figures for the arcs that both have. The models of release 1.0, held
to the same sign-off timing in mode ``func``, were optimistic at SS by up to 37.9 ps on setup, 36.4
ps on hold, 34.1 ps on insertion delay, 74.1 ps on the latest clock-to-output (at 15 fF), 61.3 ps
on the earliest and 112.5 ps on a transition (run 24, Before and after).

What the views leave out
------------------------

- Power. The Liberty holds no leakage or internal power. The block draws 76.9 mW at TT in the
  sign-off workload of run 18 (40.0 mW of it in the macros), an estimate.
- The macros' corners. ``fakeram_256x64`` has only a typical Liberty view, which every corner uses,
  with twice the derate of the cells in sign-off. No port path passes through a macro, so the
  models' arcs do not rest on it, but every internal macro path and the power and drop figures do,
  and they are estimates.
- A second RC corner. The kit has one set of extraction rules, so the three SPEF files hold the
  same extraction.
- Setup and hold against the input slew. They are read at the slew that the sign-off driver gives
  at each pin, and a much weaker driver at the chip lengthens the block's first stage.
- Antenna data. The LEF has no antenna areas; the kit has no antenna rules.
