Memory change: the received samples in eight 256x64 macros
===========================================================

The received-sample memory of ``che`` holds 1,024 rows of 128 bits, four 16-bit I/Q samples a row,
for the 16 minislots in flight. It was planned as four ``fakeram_256x128``, one for each bank. That
macro has been withdrawn, so each bank is now a pair of ``fakeram_256x64`` that hold bits [63:0] and
[127:64] of the row at one shared address. The organization is unchanged: row ``r`` of slot ``s``
lies in bank ``r[1:0]`` at address ``{s, r[5:2]}``, and both halves of a bank share address, chip
enable and write enable. The decision and coefficient memories were one ``fakeram_256x64`` each from
the start, so the block now has ten macros instead of six.

One-cycle read
--------------

The read is still one cycle, as in the 256x128 plan. The address, chip-enable and write-enable
registers in ``che_sequencer`` reach the macro pins through buffers only, the macros take them at
edge n, and ``rd_out`` passes the 4:1 bank mux into the reading stream's row register at edge n+1.
The slack in mode ``func`` is from the sign-off run of run 18, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Worst slack
     - Endpoint
   * - address register to macro
     - setup at SS
     - +422.5 ps
     - ``addr_in[5]`` of bank 3, half 1
   * - ``rd_out`` through the bank mux to the row registers
     - setup at SS
     - +161.1 ps
     - ``u_sample_mem.reestimate_row[30]`` from bank 3, half 0
   * - register to macro
     - hold at FF
     - +4.8 ps
     - ``wd_in[11]`` of bank 1, half 0

On the worst read path the row register's clock arrives at 420.6 ps at SS. Run 18 reported the
slack of every endpoint but no full report of this path, so its split into the macro's clock
arrival, its clock-to-``rd_out`` and the read bus is not given here. The macro's arcs come
from its typical-only view with the 10% derate of such a view, so the read-path figures are
estimates.

Latency and throughput
----------------------

The testbench measures port latency and throughput exactly as the interface specification (Timing)
states them. In the sign-off bench of run 18, ``latency_cycles`` is 149 and ``minislot_cycles``
is 256, as specified. The sustained runs give 48, 64, 80 and 96 cycles a minislot for 16 x 3, 16 x
4, 16 x 5 and 16 x 6. For a one-row minislot the bench gives ``one_row_latency_cycles`` 148, counted
from the earliest first-pass start that its ms beat and the minislot before it allow, which is five
cycles after the ms beat when the minislot comes alone. From the ms beat itself the first dec beat
follows 153 cycles later, or 157 when the minislot has three or four subcarriers, because its fc
beat can only follow the ms beat (interface specification, Timing). The gate-level runs pass all
24, the twelve tests on the synthesized and on the final netlist.

Removal of the 256x128
----------------------

- ``flow/memories.py`` is the flow's set-up step. It writes ``build/flow/memories.mk``, the list of
  memory views, from the installed platform without ``fakeram_256x128``, and stops if
  ``fakeram_256x64`` is not installed. The flow's configuration takes its macro LEF and Liberty
  from that list only.
- ``scripts/check_no_256x128`` reads every netlist, DEF, database, GDS, LEF, Liberty and SPEF file
  under ``build`` and fails if any names ``fakeram_256x128``. It runs in ``make place``, in
  ``make signoff`` after the flow, and in ``make handoff`` on the views. It fails on a netlist that
  holds one (``make test``). In run 18 it read 80 netlists, layouts, views and databases in
  ``make signoff`` and the 10 views in ``make handoff``, and no file named the withdrawn macro.

Area, power and IR
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 256x128 plan
     - Run 18
   * - received-sample macros
     - four of 16.72 x 84.0 um
     - eight of 16.72 x 42.0 um
   * - macro area (LEF), all macros
     - 7,022.4 um2
     - 7,022.4 um2
   * - macro inputs, all macros
     - 706
     - 750
   * - utilization of the core
     - 52%, fixed at RTL freeze
     - 52.49% at the floorplan, 53.25% in the final layout
   * - macro power at 4 mW each (estimate)
     - 24 mW
     - 40.0 mW of 76.9 mW at TT (estimate)
   * - static IR drop
     - at most 3% per rail
     - 1.47% on VDD, 2.23% on VSS (estimate)

The rebanking costs no area, because two 256x64 have the footprint of one 256x128, and the outline
was derived with the ten macros. It adds 44 macro inputs (address, chip enable, write enable and
clock of four more macros), each of which needs hold buffers at FF. The power is the
specification's 4 mW per macro, since the macro has no characterized power, so four more macros add
16 mW. With the grid of run 16 (the design plan, Power grid) both rails are within the 3% limit.
The worst drop on ``VDD`` lies at the coefficient macro, and on ``VSS`` at a macro clock buffer at
the south edge.
