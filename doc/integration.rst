che integration notes
=====================

``che`` is delivered to chip integration as a hard block: a flat ASAP7 layout of 293.22 x 146.61 um
with ten ``fakeram_256x64`` macros along its south edge. The four streams run on ``clk_core``
(1.0625 GHz) and the AHB-Lite slave on ``hclk`` (400 MHz), asynchronous to each other. What the
block does at its ports is specified in the interface specification, and these notes do not repeat
it. They give what the chip needs to place, supply, clock and time the block.

Unless a line says otherwise, figures are from run 18: the final layout of commit 4bd56d8, its
sign-off run, and ``make handoff`` on that layout. The block is signed off. The sign-off command
gave ``SIGNOFF PASS`` with 28 checks passed, and the project's own checks in the same
``make signoff`` passed. Two items that the command does not judge stand in ``signoff/pending``.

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
   * - ``che_SS.lib``, ``che_TT.lib``, ``che_FF.lib``
     - timing models of mode ``func``, one OpenROAD session a corner with only that corner's
       libraries loaded
   * - ``che.v``, ``che_physical.v``
     - final netlist without fillers, taps, decaps and supplies, and with all of them
   * - ``che_SS.spef``, ``che_TT.spef``, ``che_FF.spef``
     - parasitics of each corner
   * - ``che_func_*.sdc``, ``che_shift_*.sdc``
     - each mode's constraints at each corner, as the sign-off timing read them (ps and fF)
   * - ``che.pins``
     - the pin order, a copy of ``flow/che.pins``

``scripts/check_views`` runs at the end of the target. It fails unless the LEF, both netlists and
the three models have the same ports with the same directions and the same supply pins, the LEF
pins follow the pin order edge by edge, and every setup, hold and clock-to-output arc of the SS and
FF models equals the layout's own timing (below). ``make test-views`` shows it failing on a renamed
pin, a shifted arc and two swapped pins.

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

The insertion delay is the time from the clock port to the clock pins of the registers, earliest
and latest, for a rising edge at the port with no driver outside. It comes from the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs and carries no derate. The mean arrival
is that of the sign-off timing, with a ``BUFx4_ASAP7_75t_R`` driving the port and 5% derates, and
the port budgets below count from it.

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
     - 360.8 to 480.6
     - 272.7 to 363.5
     - 221.9 to 297.7
     - 409.3, 307.1, 250.0
   * - ``hclk``
     - west, y 4.38
     - 2.5 ns
     - 78.6 to 92.5
     - 61.5 to 73.5
     - 51.9 to 62.8
     - 96.5, 74.5, 62.6

The chip's clock tree must treat each clock pin of ``che`` as a sink with that insertion delay
behind it, so that the chip's registers at the stream and AHB ports are clocked at the block's mean
arrival. The inside of the block holds every clock pin under 60 ps of slew at every
corner. The clock ports load the chip's tree with 5.0 fF (``clk_core``) and 2.7 fF (``hclk``) at SS.

Resets
------

Both resets assert asynchronously and are released inside the block through a two-flop
synchronizer on their own clock, so the chip needs no synchronizer of its own. Both clocks must run
during either reset.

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

The two response flops of the AHB-Lite slave also take ``hresetn`` straight from the pin, so that
``hreadyout`` and ``hresp`` are idle from the first ``hclk`` edge after the pin falls. Until that
edge they keep their value, which stands in ``signoff/pending``. The master must drive
``htrans`` IDLE from the edge after ``hresetn`` falls until the release, as AHB-Lite asks. The
proof that the two flops cannot resolve late at the release (``make proofs``, ``reset_release``)
rests on that, and on a low time of at least the minimum above.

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
     - 1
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

What shift needs from the chip:

- ``test_mode`` and ``scan_en`` high for the whole shift, and ``rst_core_n`` and ``hresetn`` high.
  With ``test_mode`` high the reset synchronizers are bypassed, so a low reset would clear the
  chains.
- both clocks at 10 ns or slower, each chain shifted by its own clock
- ``scan_in`` arriving and ``scan_out`` taken within the shift budget below, against the mean
  arrival of the chain's clock; ``che_shift_*.sdc`` has the constraints as signed off
- the timing models are of mode ``func`` only, so shift is timed at the top from the netlist, the
  SPEF and that SDC, or held to the budgets alone

In test mode the macros' chip enables are held low, so no memory is read or written. Only ``func``
and ``shift`` are signed off; a capture cycle (``test_mode`` high, ``scan_en`` low) is not timed as a
mode of its own.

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
   * - ``rst_core_n``, ``hresetn``, ``test_mode``, ``scan_en``
     - none
     - asynchronous, 941.18 ps from the pin inside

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

What the views leave out
------------------------

The timing models are written by OpenROAD's ``write_timing_model``, and on this block its output
differs from the sign-off timing in three ways, all of them optimistic for the chip:

- The model carries no derate, because the tool sets the SDC's derates aside. Sign-off applies 5%
  early and late to every cell and net.
- A clock-to-output table is read at the outside load alone. The block's own net from its output
  buffer to the pin appears only as the pin's capacitance in the model (up to 12.7 fF, on
  ``rc_data[19]``).
- Each output has one clock-to-output arc, the latest. The earliest change at an output, which hold
  at the chip's receiving register needs, is earlier than the model says.

``scripts/check_views`` holds the models to the layout's own timing on the sign-off parasitics and
SDC with the derates set aside: setup and hold within 1 ps, and clock-to-output, read at the pin's
own capacitance against the layout with no outside load, within 2 ps. In run 18 all 1,992 compared
arcs agree at SS and at FF. Against the sign-off timing itself, with derates and 5 fF, the models
are optimistic by at most:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Worst port at SS
   * - input setup
     - 37.2
     - 21.4
     - ``dec_ready``
   * - input hold
     - 32.1
     - 19.0
     - ``ms_data[79]``
   * - clock-to-output, latest
     - 62.3
     - 33.4
     - ``rc_data[19]``
   * - clock-to-output, earliest
     - 66.8
     - 36.6
     - ``dec_valid``

The chip must keep that margin at the block's ports, or time the ports flat with ``che.v``, the
SPEF and the mode's SDC. ``scripts/check_views`` fails if a gap grows beyond 90 ps at SS or 50 ps at
FF, the margins that these notes give the chip.

The models also leave out:

- The arcs at ``rst_core_n`` and ``hresetn`` look like setup arcs, but the block bounds those paths
  by ``set_max_delay`` as asynchronous inputs. The check does not compare them.
- Power. The Liberty holds no leakage or internal power. The block draws 76.9 mW at TT in the
  sign-off workload of run 18 (40.0 mW of it in the macros), an estimate.
- The macros' corners. ``fakeram_256x64`` has only a typical Liberty view, which every corner uses,
  with twice the derate of the cells in sign-off. No port path passes through a macro, so the
  models' arcs do not rest on it, but every internal macro path and the power and drop figures do,
  and they are estimates.
- A second RC corner. The kit has one set of extraction rules, so the three SPEF files hold the
  same extraction.
- Antenna data. The LEF has no antenna areas; the kit has no antenna rules.
