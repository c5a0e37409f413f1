che design plan
===============

``che`` re-estimates the channel of every subcarrier of an upstream OFDMA minislot from its own
decisions and equalizes the minislot a second time with the result. One instance serves all eight
upstream channels of the headend receiver, about 0.7 G subcarrier samples per second. It is built
flat on ASAP7 at 1.0625 GHz (941.18 ps) with ten ``fakeram_256x64`` macros. The port behaviour is
specified in ``doc/interface.rst``. This plan covers the internal design, the floorplan and the
clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``che_sequencer``
     - ms and fc ingress, the table of 16 minislot slots, the frame counter, the row pipeline that
       issues first pass, re-estimate and second pass, the sample and decision memory addresses, the
       coefficient memory rotation and its word queues, output credits
   * - ``che_sample_mem``
     - eight macros as four banks of two 64-bit halves, the bank mux and the three row registers
   * - ``che_lane`` (two)
     - coefficient register and complex multiply with rounding to the slicer's scale; lane 0 runs
       the first pass with ``c1``, lane 1 the second pass with ``c2``
   * - ``che_slicer`` (one per lane)
     - hard decision for the minislot's order, 12-bit label and 4-bit reliability
   * - ``che_reestimator``
     - sample times conjugate decision times the decision's energy reciprocal, the threshold, and
       the average over the symbols of a subcarrier
   * - ``che_coef_gen``, ``che_recip``
     - pilot estimate, frequency smoothing, blend, and the refined coefficient by energy reciprocal
       and conjugate
   * - ``che_egress``
     - dec and rc output buffers and the port flops
   * - ``che_regbank``, ``che_config_cdc``
     - AHB-Lite slave on ``hclk``; every crossing between ``hclk`` and ``clk_core``, the two core
       configuration copies and the counters
   * - ``che_sram_256x64``, ``che_clock_gate``, ``che_sync``, ``che_reset_sync``
     - wrappers for the macro, the ICG cell, the synchronizer and the reset synchronizer

The sizing parameter ``LANES`` is 2, one lane for each pass. The plan allowed 2 or 3. A third lane
would need two received-sample accesses in some cycles and a second first-pass stream, and is not
built.

Planned size
------------

The specification estimates about 50,000 cells and leaves the lane count to trial synthesis. The
first synthesis of the full RTL at ``LANES = 2`` (run 01) mapped 108,545 cells flat, the ten macros
included, which is about twice the estimate. We corrected the planned size to about 100,000 cells.
This is the ``cells = 100000`` of the limit file, and the sign-off command's size check holds the
synthesized logic cells to at most 1.5 times that.

The estimate was low mainly outside the lanes. The cells by unit below are from the hierarchical
synthesis of run 01 (``make cell-count``). Hierarchy stops optimization across units, so its total
of 120,663 cells is above the flat count. The flops are those of the final netlist of run 11, on the
frozen RTL, counted by the unit prefix of their instance names. Synthesis keeps no unit name on the
other cells of the flat netlist, so run 11 has no cell count by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, run 01
     - Share of 120,663
     - Flops, run 11
   * - ``che_coef_gen`` with two ``che_recip``
     - 40,671
     - 33.7%
     - 4,984
   * - ``che_sequencer``
     - 26,003
     - 21.5%
     - 3,366
   * - ``che_reestimator``
     - 19,727
     - 16.3%
     - 1,579
   * - ``che_egress``
     - 15,672
     - 13.0%
     - 3,040
   * - ``che_lane`` (two)
     - 13,579
     - 11.3%
     - 940
   * - ``che_slicer`` (two)
     - 914
     - 0.8%
     - 152
   * - ``che_sample_mem`` (bank mux and row registers)
     - 1,863
     - 1.5%
     - 389
   * - ``che_regbank``, ``che_config_cdc`` and the synchronizers
     - 2,174
     - 1.8%
     - 380
   * - top level (two flops whose names synthesis dropped)
     - 
     - 
     - 2

The generator and the re-estimator, with their three pipelined dividers, hold half of the cells, and
the egress buffers (six dec and 16 rc entries) another eighth. One lane with its slicer is about
7,200 cells, so the lane count does not set most of the area here, and a third lane would not have
brought the count near the estimate.

The frozen RTL synthesizes to 99,104 cells in run 11, of which 91,106 are logic cells (buffers and
ties aside), which is what the size check counts. The final layout of run 11 holds 103,834 cells,
6,643 of them hold buffers.

Frames and the row pipeline
---------------------------

Every unit works on rows of four samples, one row per four-cycle frame. A two-bit phase counter
starts at 0 with the release of the core reset. The received-sample memory is accessed once per
cycle in a fixed rotation, so it needs no arbitration:

.. list-table::
   :header-rows: 1

   * - phase
     - received-sample access
   * - 0
     - ingress write of the ms beat accepted in phase 3 of the frame before
   * - 1
     - first-pass read
   * - 2
     - re-estimate read
   * - 3
     - second-pass read

The bank of row ``r`` of slot ``s`` is ``r[1:0]`` and its address is ``{s, r[5:2]}``. Both halves
of a bank share one address. Address, chip enable and write enable are registers in
``che_sequencer`` that reach the macro pins through buffers only. The macro takes them at the edge
that ends the access cycle, its ``rd_out`` passes the bank mux in the next cycle, and the row
register of the reading stream loads at the end of that cycle. This is a one-cycle read, as in the
256x128 plan. A read in phase ``q`` of frame ``F`` therefore gives a row register that holds from
cycle ``4F + q + 2`` to ``4F + q + 5``, which is exactly the four cycles in which its lane takes
the four samples.

A minislot enters its first pass only when all of its ms and fc beats are stored. The sequencer then
issues one row token a frame into a shift register of 33 positions. A token holds the slot and the
row. Position 0 is the first-pass read, position 4 the re-estimate read and position 32 the
second-pass read. The register shifts at every frame boundary unless the pipeline is held, and a
held frame performs none of the three reads. The first pass of the next minislot follows in the
frame after the last row of the previous one, so every pass runs back to back for any mix of sizes.
Because the second pass trails the first by a fixed 32 frames, there is no per-minislot delay to
compute. The lag covers the worst dependency, which is a full-size minislot: the refined coefficient
word of subcarriers 2m and 2m+1 needs the average of subcarrier 2m+2, whose last sample lies up to 11
rows after the first sample of subcarrier 2m.

The decisions of the first pass are written into the decision memory at address
``{slot[1:0], row}`` and read back by the re-estimate four frames later. At most four minislots
fit in four frames, and consecutive slots differ in their two low bits, so no entry is overwritten
before it is read.

The first pass takes a row only when the coefficient words that the row starts are within its
budget. Every user of the coefficient memory handles the same words in the same order, one access a
frame, so the budget gains one word in each frame that the pipeline moves on, holds at most two, and a row spends one word for each
pair of subcarriers whose first sample it holds. A row of two or more symbols starts at most one pair,
so the budget never runs out for them. A row of a one-symbol minislot starts two pairs, and the first
pass then leaves an empty frame (a bubble token) before it when the budget is short. A bubble still
shifts through the pipeline, so the 32-frame lag of every row is kept.

The whole pipeline is held for a frame, with no shift and none of the three reads, only for output
back-pressure:

- the next second-pass row would find no free entry in the dec output buffer (one entry is
  reserved at each second-pass read, DEC_DEPTH = 6)
- the next first-pass row completes rc beats and fewer entries are free in the rc output buffer
  (entries are reserved at the first-pass read, because an rc beat is formed much later,
  RC_DEPTH = 16). A row completes rc beat ``b`` when it holds the last sample of subcarrier
  ``4b + 4``, or the minislot's last sample, since the refined coefficient of subcarrier ``4b + 3``
  needs its neighbour. The last row of a minislot can complete two beats.

Nothing else holds the pipeline. A second-pass row that finds a ``c2`` word missing, or a generator
write queue that overflows, is a design error and is caught by assertions in the sequencer. With
both outputs ready the pipeline is never held, so the dec timing is exact for every mix of minislots
of two or more symbols.

Coefficient memory
------------------

The coefficient macro holds, for each of the 16 slots, eight first-pass words and eight refined
words. Its address is ``{slot, kind, pair}``, where kind 0 is ``c1`` and 1 is ``c2``, and a word holds
the coefficients of subcarriers ``2*pair`` (bits [31:0]) and ``2*pair + 1`` (bits [63:32]). The macro has
no bit mask, so no word is ever shared between writers and no access is a read-modify-write.

Four users share it, one access each frame, in the phase shown:

.. list-table::
   :header-rows: 1

   * - phase
     - user
     - queue
   * - 0
     - fc ingress write
     - the fc beat register (two words)
   * - 1
     - first-pass read
     - two ``c1`` words ahead of lane 0
   * - 2
     - generator write
     - up to four ``c2`` words
   * - 3
     - second-pass read
     - two ``c2`` words ahead of lane 1

The generator does not read the memory. Each ``c1`` word is passed, as soon as lane 0 takes it, into
a queue of twelve words, from which the generator takes the first-pass coefficient of each subcarrier
for its pilot estimate. The words that lane 0 finishes lie at most about ten frames ahead of the
estimates that use them. The second-pass queue reads a ``c2`` word only after the generator has
written it, which the sequencer knows from a count of refined words written in stream order.

Datapath
--------

Each multiplier is split into pipeline stages of at most a 16 x 8 partial product and its
compression, because the flow does not retime. The arithmetic is exactly that of the interface
specification.

- Lane: three stages (partial products, sums, round and saturate), then the slicer in two.
- Re-estimator: decode of the decision, the energy ``e`` and its reciprocal ``u`` by a pipelined
  restoring division, the product with the conjugate decision, the product with ``u``, the shift,
  and the accumulator. The average is formed when the subcarrier's last sample arrives.
- Generator: pilot estimates are computed ahead into a small queue as soon as the ``c1`` words are
  read. A three-subcarrier window forms the smoothed value of subcarrier ``j`` when subcarrier
  ``j + 1`` arrives, or at once for the last one. Blend and the refine reciprocal follow, and the
  refined coefficients are packed into pair words for the memory and quad beats for the rc output.
- ``che_recip``: energy, leading-zero count, a 12-bit quotient by pipelined restoring division,
  the product with the conjugate and the shift. Two instances serve the pilot and the refined
  coefficient, one issue per cycle each.

Budget from the re-estimator's input of the last sample of subcarrier ``2m + 2`` to the refined word
of pair ``m`` at the generator's write queue: 50 cycles. With at most four cycles to wait for each of
the write and the second-pass read phases, this meets the 32-frame lag with about ten cycles spare.

Configuration and counters
--------------------------

The register bank keeps the configuration on ``hclk``. A load sends the whole set across by a toggle
request and its acknowledge, each through three flops on the receiving side. The core keeps two
copies and a pointer to the current one, and counts the minislots in flight on each copy from the
start of their first pass to their last refined coefficient. A load is written into the other copy
when nothing uses it, and the pointer then moves. Every slot records the current copy at its
first-pass start, and the re-estimator and generator select their values by that bit.

The counters are in the core. A counter read toggles a request with a two-bit index, and the core
returns a snapshot register by toggling its acknowledge.

Clocks, resets and test
-----------------------

- ``clk_core`` has a period of 941.18 ps and ``hclk`` 2.5 ns, asynchronous to each other. In mode
  ``shift`` both run at 10 ns, each on its own chains, and ``scan_en`` is timed against both with
  the shift budget, so that the shift, the change to capture and the capture cycle are all timed.
- Each reset enters through ``che_reset_sync``, two flops on its own clock, and is bypassed when
  ``test_mode`` is high. Every flop has a synchronous reset or none, because the ASAP7 scan flops
  have no asynchronous reset. The four stream handshake outputs are gated at their pins by
  ``rst_core_n`` itself, so that a core that enters reset accepts and offers nothing in the two
  cycles before its internal reset acts.
- The register bank's two response flops (``hreadyout`` and ``hresp``) also take ``hresetn``
  from its pin as a synchronous reset, so that the bus sees an idle response from the first
  ``hclk`` edge of a bus reset instead of the third. A gate at those pins cannot be used, because the
  AHB output budget leaves no time within the bound on asynchronous inputs.
- The crossing logic of each side is reset by its own reset and by the other side's reset, brought
  over through a reset synchronizer of two flops. The request and acknowledge toggles take three
  flops and an edge-detect flop, one more than the reset, so a reset of one side reaches the other
  side's crossing no later than the toggle that it causes. Every flop that acts on a toggle has that
  crossing reset as a synchronous reset, which wins when both arrive at the same edge after a
  metastable sample. A spurious request or acknowledge is never seen.
- After a core reset no copy is valid. ``ms_ready`` and ``fc_ready`` stay low until the first load
  has been made current.
- The address phase of an AHB transfer is captured by flops that the register bank's reset does not
  clear, so a transfer that starts while the bank's synchronizer still holds it in reset is held in
  wait states and then completed.
- Full scan covers every flop in 16 chains, 0 to 14 on ``clk_core`` and 15 on ``hclk``. The flops
  are taken tree by tree (each clock gate's tree and the free tree), and by location within a
  tree, so that neighbours in a chain share a clock tree. Chains 0 to 14 are balanced within 10%. Chain 15 holds every ``hclk`` flop, about 150, and is shorter. ``scan_en`` drives the test enable of every clock gate. ``test_mode`` bypasses the
  reset synchronizers and holds the macros' chip enables low.
- Clock gates are instantiated through ``che_clock_gate``: one for each lane, the re-estimator, the
  generator, the slot table and each coefficient queue. Each gate is enabled while its domain is in
  reset, so that a synchronous reset reaches the flops behind it.

Interfaces and floorplan
------------------------

The core is 286.74 x 140.13 um, 3.24 um inside every edge of the die (Outline).
``flow/floorplan.tcl`` places the pins in the order of ``flow/che.pins``, then the macro row and the
channel blockages, and finds every macro and port by query. The floorplan check in CI holds the placed database to the
pin sides, the macro orientation and the keep-outs. Positions below are those of run 11.

Pin order
~~~~~~~~~

The specification puts the four streams on the north edge, lane-interleaved, so that no bus crosses
at the top. We group the pins by sample position. Each of the four samples of a beat takes 136 pins
in a row: its ``ms_data``, ``fc_data``, ``dec_data`` and ``rc_data`` bits, each field with its bits
ascending from west to east. Positions 0 and 1 lie west of the middle and positions 2 and 3 east of
it. The 42 pins between them hold ``ms_desc``, the eight handshakes, ``clk_core`` and
``rst_core_n``, so the clock enters at the middle of the edge and the handshakes sit between the
four data groups. AHB-Lite takes the west edge and the test pins the east edge. The south edge
has no pins, because the macros sit along it.

The pins of an edge are spread over the core's extent of that edge and centred, at the largest whole
number of routing tracks per pin. North pins are on M5 and west and east pins on M4, both with a
48 nm track pitch. On the north edge 286.74 um / 586 pins gives 0.489 um, so the pitch is 10 tracks
(0.480 um) and the pins span 280.8 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
     - First to last pin (um)
   * - north
     - 586: four sample positions of 136 and 42 descriptor and control pins
     - M5
     - 0.480 um (10 tracks)
     - x = 6.20 to 287.00
   * - west
     - 88: AHB-Lite with ``hclk`` and ``hresetn``
     - M4
     - 1.584 um (33 tracks)
     - y = 4.38 to 142.19
   * - east
     - 34: ``test_mode``, ``scan_en``, 16 ``scan_in`` and 16 ``scan_out``
     - M4
     - 4.080 um (85 tracks)
     - y = 5.96 to 140.60
   * - south
     - none
     - 
     - 
     - 

.. list-table:: North edge from west to east
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - sample position 0
     - ``ms_data[0:31]``, ``fc_data[0:31]``, ``dec_data[0:39]``, ``rc_data[0:31]``
     - 6.20 to 71.00
   * - sample position 1
     - ``ms_data[32:63]``, ``fc_data[32:63]``, ``dec_data[40:79]``, ``rc_data[32:63]``
     - 71.48 to 136.28
   * - descriptor and control
     - ``ms_desc[0:31]``, ``ms_valid``, ``ms_ready``, ``fc_valid``, ``fc_ready``, ``clk_core``,
       ``rst_core_n``, ``dec_valid``, ``dec_ready``, ``rc_valid``, ``rc_ready``
     - 136.76 to 156.44 (``clk_core`` at 154.04)
   * - sample position 2
     - ``ms_data[64:95]``, ``fc_data[64:95]``, ``dec_data[80:119]``, ``rc_data[64:95]``
     - 156.92 to 221.72
   * - sample position 3
     - ``ms_data[96:127]``, ``fc_data[96:127]``, ``dec_data[120:159]``, ``rc_data[96:127]``
     - 222.20 to 287.00

Macro row
~~~~~~~~~

The north edge is full of pins and the south edge has none, so the ten macros form one row on the
south edge of the core.

- A ``fakeram_256x64`` is 16.72 x 42.0 um. Its 139 signal pins lie on one 42 um edge, on M4 at a
  0.288 um pitch, and it blocks M1 to M4 over its whole area, so M5 to M7 pass over it.
- The two halves of a bank share address, chip enable and write enable, so they are placed as a
  pair with their pin edges facing one channel. From west to east the pairs are bank 0, bank 1, the
  decision and coefficient macros, bank 2 and bank 3. The west macro of a pair is turned S and the
  east one FS. Neighbouring pairs abut back to back, since those edges have no pins.
- S and FS put ``rd_out`` on the upper part of the pin edge (27.0 to 45.2 um above the die edge),
  closest to the logic. ``wd_in`` lies below it (8.0 to 26.1 um), and the address, the enables and
  the clock are at the bottom (3.6 to 7.1 um).
- The banks lie symmetrically about the middle pair, so the bank mux and the three row registers,
  which are placed above the middle of the row, are equally far from bank 0 and bank 3.

Every access reads 128 bits from one bank. The 512 ``rd_out`` wires of the four banks meet at the
bank mux, whose 128-bit output loads one of the three row registers, and these feed lane 0, the
re-estimator and lane 1. The specification keeps this read to one cycle, from the address register
through the bank mux to the row register. Of the 941 ps period, the macro's access takes 218 ps in
its typical view (240 ps with the SDC's 10% derate) and the setup uncertainty 28 ps, which leaves
about 670 ps for the wires, the mux and the register's setup. The longest read run goes from the
channel of bank 0 or bank 3 to the middle of the row, two pair pitches (82.9 um) along the row and
up to 18 um up the pin edge. The 256 read wires from either side can run along the row on M6 over
the macros, where 42 um holds 656 M6 tracks. The ingress write is the reverse: the 128 bits of
``sample_write_data`` fan out to all eight bank macros.

The row is 10 x 16.72 + 5 x 8.0 = 207.2 um wide, from x = 42.98 to 250.18 um, centred on the core
with 39.7 um of rows at its west end and 39.8 um at its east end. Every micron of channel width adds
5 um to the row and 2 um to the longest read run.

In run 11 the worst received-sample read has 150.1 ps of setup slack at SS in mode func (bank 0,
half 1, ``rd_out[35]`` to ``u_sample_mem.second_row[99]``), and the worst coefficient read 128.0 ps
(``rd_out[53]`` to ``u_sequencer.first_set_b[53]``). Both are estimates, because the macro has only
a typical timing view. The bank mux and row registers are placed at x = 107 to 188 um and y = 44 to
60 um (the tenth to ninetieth percentile of the cells that the unit map of ``make picture-units``
gives to ``u_sample_mem``).

Channels and placement blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair's channel is 8.0 um wide (``CHE_MACRO_CHANNEL``), which is made of:

- a placement halo of 1.0 um on each side (``MACRO_ROWS_HALO_X``), in which no rows are made. Above
  the row the halo is 2.16 um, eight rows (``MACRO_ROWS_HALO_Y``).
- a strip of about 0.6 um of rows on each side (the rows end on the 54 nm site grid), left outside
  the blockage, because the legalizer's row check fails on end cells under a blockage (run 05)
- a band of 4.8 um under a placement blockage, 201.6 um2 over the 42 um of the macros

The band is sized for the hold buffers at the macro inputs. The review estimated about five delay
cells for each of a pair's 148 data and control inputs at FF, about 740 cells or 65 um2, which is a
third of the band. During placement the blockage keeps out logic that has no reason to sit between
the macros, and the clock tree stage removes all five blockages (``flow/release_channels.tcl``), so
that hold repair can place its buffers next to the macro inputs. Each channel also holds one VDD and
one VSS strap on M5 (Power grid).

.. list-table:: Channel blockages, all from y = 3.24 to 45.24 um
   :header-rows: 1

   * - Channel
     - x (um)
   * - bank 0
     - 61.30 to 66.10
   * - bank 1
     - 102.74 to 107.54
   * - decisions and coefficients
     - 144.18 to 148.98
   * - bank 2
     - 185.62 to 190.42
   * - bank 3
     - 227.06 to 231.86

The final layout of run 11 uses far less of the channels than that estimate. The five channels hold
943 cells, 163 of them hold buffers, or 9.9 to 15.7 um2 per channel, and the macro inputs meet hold
after the ECO. A narrower channel has not been tried.

Power grid
----------

The grid is sized from the current and the drop limit. Run 11 drew 77.3 mW at TT, 40 mW of it in
the ten macros of the south row (the specification's 4 mW each), so each net carries about 110 mA
at 0.7 V, and the specification's 3% is 21 mV per rail.

We take the supply from bumps of 16 um at a 50 um pitch over the die, VDD and VSS alternating like
a checkerboard, and each bump feeds every M9 strap of its net under the pad at the pad's centre
line. This is how a block under the chip's bump field is supplied, with no chip grid above M9, so
the block's own M9 and M8 must spread each bump's current (about 12 mA over nine bumps a net) to
the cells. ``make power-sources`` prints these points for ``signoff/che.toml``, and the floorplan
check fails when one no longer lies on a strap of its net.

The drop is shared out between four parts of the grid:

- The M9 and M8 mesh. Each bump's current spreads through the mesh as through a sheet, so the drop
  grows with the mesh's sheet resistance. The 1.6 um straps at a 10.8 um pitch of run 11 gave each
  net 15% of each layer, or 2.7 ohm a square at the kit's 0.401, and cost 29 of run 11's 35 mV.
  Straps of 1.8 um at the 1.0 um spacing that the deck asks beside metal over 1 um wide (M8.S.8,
  M9.S.8) give each net a third of each layer (pitch 5.6 um per net, 1.25 ohm a square).
- The stacks from M8 down to M5. The deck limits M6 to 640 nm across (M6.W.2), so each stack gets
  four rows of cuts at a 0.114 um pitch under the 1.8 um strap, and two columns in a 0.216 um M5
  strap: eight cuts a level, about 3.5 ohm from M8 to M5.
- The M5 straps. pdngen builds no stack from the rails to M8, which runs parallel to them, so M5
  straps cross the rails (run 02). They run at a quarter of the macro pair pitch (10.36 um), with
  one VDD and one VSS strap in every pin channel, so that the channel rows are fed. At 0.216 um each
  strap takes six of the 216 M5 tracks in its 10.36 um, and the pair 5.6% of M5. The M5 straps also
  carry each macro's current from its M4 supply pins, which they cross over the whole macro.
- The M1 and M2 rails, with a stack to M5 at every crossing.

The figures below are the flow's drop estimate (``make ir-estimate``) on the global-routed database
of run 11 with each grid built again, with run 11's instance power and 4 mW a macro. The old grid
reads what the sign-off command read in run 11. Each share is the fall in the worst drop when that
part of the new grid is given almost no resistance.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - run 11 grid, worst drop
     - 34.9 mV (4.99%)
     - 25.8 mV (3.69%)
   * - this grid, worst drop
     - 10.3 mV (1.47%)
     - 16.2 mV (2.31%)
   * - share of the M9 and M8 mesh
     - 5.6 mV
     - 10.8 mV
   * - share of the M5 straps
     - 3.6 mV
     - 4.1 mV
   * - share of the rails and their stacks
     - 0.7 mV
     - 3.5 mV
   * - share of the stacks from M8 to M5
     - 1.0 mV
     - 0.7 mV

The shares overlap, because the M5 straps also spread current along the rows, so they do not add
up to the total. The worst VSS point lies at the south edge in the channel at x = 108 um, midway
between two VSS bumps of the first bump row, where the channel rows are fed only by the channel's
M5 straps. The worst VDD point lies in the macros. The grid leaves 4.8 mV on VSS for the
difference between this estimate and sign-off, which reads the final layout.

Clock tree
----------

- ``clk_core`` enters at the middle of the north edge and ``hclk`` on the west edge. Each root
  buffer is moved next to its port after the tree is built, so the port drives a short wire.
- The tree is built from LVT ``BUFx8`` and ``BUFx12`` under a ``BUFx16f`` root, with a buffer at
  least every 20 um, and routed on M4 to M7. The flow estimates clock wires on M5 until routing.
- The macros' clock pins are taken off the clock before the tree is built, so that no separate
  macro tree is made. Each macro is then driven by two buffers of its own from the net that feeds
  the leaf buffer of the nearest register, so that it is clocked at the depth of the registers
  around it.
- The SDC limits the slew of every clock-path pin to 60 ps at every corner. Tree buffers over 54 ps
  are sized up after the tree is built, and a long branch behind the largest buffer gets a repeater.
- Every clock gate but the one with the deepest tree (``u_coef_gen``) is taken off the gates'
  own tree and fed from the free tree near it, at the depth that its own tree needs. The tree
  builder's chains of delay buffers ahead of the gates go with it.
- Each register group (the free tree, or the tree behind one clock gate) is then trimmed with
  ``BUFx16f`` delay buffers, or a gate moved one level up the free tree, until its mean latency at
  the slow corner lies within half a buffer (11 ps) of the mean of ``u_coef_gen``'s registers. The
  port budgets count from the clock's mean arrival, which then lies near every group.
- The tree is LVT throughout, delay buffers included. The ECO stage on the routed database may
  move a leaf buffer, and at most two buffers above it, from LVT to SLVT for an endpoint whose
  data path it cannot mend by its own swaps, because that clocks only the registers below it
  earlier. Each such swap is listed in the run record.
- After the tree the SDC is read again with the tree built, and the flow repairs setup with a
  margin of 5 ps and hold with 10 ps at the slow and the fast corner.

Skew and hold buffers
---------------------

The tree is judged by the mean clock latency of each register group at the slow corner with
placement parasitics, which is what the flow's repair sees.

- The shortest register-to-register path is a scan hop from the ``QN`` of one ``SDFHx1`` to the
  ``SI`` of the next. At the fast corner it has 31.0 ps of clock-to-output and wire against 5.5 ps
  of ``SI`` hold time, so 25.7 ps. The hold uncertainty of 8 ps and the flow's hold margin of
  10 ps leave 7.7 ps for skew and derate.
- The SDC derates every delay by 5% early and late, so a hold path pays 10% of the clock latency
  that its two registers do not share. Two registers on one leaf buffer share all but about 25 ps
  (2.5 ps of derate). Two registers on trees that part at the clock root share nothing, and at the
  fast corner about 300 ps of latency costs them 30 ps, so such a path needs hold buffers whatever
  the skew.
- Scan chains are therefore ordered by tree, each tree along the serpentine, so that a chain
  crosses from one tree to the next only where a group ends (9 of the 14,816 hops in run 13). A
  gate fed from the free tree near its registers shares the trunk with the free registers around
  it, so a path between them pays the derate on the gate's own latency only (125 to 210 ps at the
  slow corner in run 13, against about 500 ps when the trees part at the root).

The targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - spread of the group means of ``clk_core``, slow corner, placement parasitics
     - at most 25 ps
     - the trim moves a group by whole delay buffers (about 22 ps each with its wire) and leaves
       it within half a buffer of the target, so two groups can lie one buffer apart, and a step
       up the free tree can be a few ps coarser. At the fast corner 25 ps is about 15 ps, half of
       the derate that a path between two trees pays, and it is under the setup uncertainty.
   * - hold buffers after the repair that follows the tree
     - at most 3,000
     - the cell table carries about 5,000 hold and port cells (design review R10). The port
       buffers take 640 of them in run 11 (314 inputs and 326 outputs), which leaves 4,360 hold
       cells for the whole flow. 3,000 at the tree leaves about 1,400 for the repair after global
       routing (213 buffers in run 11) and for the ECO stage.

RTL freeze
----------

The RTL is frozen at commit 68de1fb. From then on an RTL change needs a reason from a report, a
review finding or a failing test, and the run record that gives it. The one change since then
removes low carry-save bits that reach no output, for the reason in the run 12 record (RTL against
the synthesized netlist).

Outline
-------

The outline is derived once, on the frozen netlist, and the floorplan uses it from then on
(``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``). The core holds the standard cells after
the scan swap and the macros' LEF area at 52% utilization, and the die is twice as wide as it is
high, with a margin of 3.24 um (12 rows) on every side.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells of the synthesized netlist
     - 12,777.2
   * - Scan swap (``DFFHQN`` to ``SDFH``, 14,832 flops)
     - 1,081.3
   * - Ten ``fakeram_256x64``
     - 7,022.4
   * - Sum
     - 20,880.9
   * - Core needed at 52%
     - 40,155.4

With a core of ``W - 6.48`` by ``H - 6.48`` um and ``W = 2H``, the height is the root of
``2H^2 - 19.44H + 41.99 = 40155.4``, rounded to whole rows of 0.27 um:

- die 293.22 x 146.61 um, **42,988.98 um2** (the goal for ``die_area_um2``)
- core 286.74 x 140.13 um from (3.24, 3.24) to (289.98, 143.37), 40,180.88 um2
- utilization of the core at the floorplan 51.97%

The figures come from ``flow/outline.tcl`` on the netlist of the frozen RTL
(``runs/11_first_full_pass.rst``). The cells that placement repair, the clock tree and hold repair
add come on top of the 52%: in the final layout of run 11, cells and macros fill 53.81% of the
core (``scripts/check_cells``), with 6,643 hold buffers.
