che interface specification
===========================

The block ``che`` is the decision-directed channel re-estimator of the upstream OFDMA receiver. It
takes whole minislots from the frame-transpose buffer together with the pilot estimator's
first-pass coefficients. Every sample is equalized with its subcarrier's first-pass coefficient and
sliced. The channel of each subcarrier is then estimated again from those decisions, smoothed
across frequency, blended with the pilot estimate and inverted into a refined coefficient. Every
sample is equalized and sliced a second time with the refined coefficient, and the decisions go to
the LDPC demapper. The refined coefficients also leave the block for ranging and pre-equalization.

This document gives everything that can be seen at the ports and registers. The internal design is
in the design plan (``doc/plan.rst``). The Python model in ``model/`` is bit-exact to the arithmetic
below.

Ports
-----

All stream ports are synchronous to ``clk_core``. A beat is transferred in a cycle where valid and
ready are both high at the rising edge. Every output comes from a flop. ``ms_ready``, ``fc_ready``,
``dec_valid`` and ``rc_valid`` are also forced low while ``rst_core_n`` is low. Once ``dec_valid``
or ``rc_valid`` is high, it stays high, with ``dec_data`` or ``rc_data`` unchanged, until the beat is
taken or ``rst_core_n`` falls.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (941.18 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ms_valid``, ``ms_ready``
     - in, out
     - 1, 1
     - clk_core
     - minislot stream handshake
   * - ``ms_data``
     - in
     - 128
     - clk_core
     - four received samples
   * - ``ms_desc``
     - in
     - 32
     - clk_core
     - minislot descriptor, read on the first beat of a minislot
   * - ``fc_valid``, ``fc_ready``
     - in, out
     - 1, 1
     - clk_core
     - first-pass coefficient stream handshake
   * - ``fc_data``
     - in
     - 128
     - clk_core
     - four first-pass coefficients
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - clk_core
     - decision stream handshake
   * - ``dec_data``
     - out
     - 160
     - clk_core
     - four second-pass decisions
   * - ``rc_valid``, ``rc_ready``
     - out, in
     - 1, 1
     - clk_core
     - refined coefficient stream handshake
   * - ``rc_data``
     - out
     - 128
     - clk_core
     - four refined coefficients
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - shift clocks, static
     - scan shift enable and test mode, both 0 in functional operation; ``scan_en`` changes with
       the shift clocks in test mode, ``test_mode`` is static
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - shift
     - scan chains 0 to 14 on ``clk_core``, chain 15 on ``hclk``

The pin order is given in ``flow/che.pins``, and the design plan lists it by edge with its pitch
(Interfaces and floorplan).

Number formats
--------------

Every quantity is a two's complement integer code. ``round(v, s)`` for ``s >= 1`` is
``floor((v + 2**(s-1)) / 2**s)``, which rounds a tie towards plus infinity. ``sat(v, n)`` clamps
``v`` to ``[-2**(n-1), 2**(n-1) - 1]``.

.. list-table::
   :header-rows: 1

   * - quantity
     - code
     - real value
   * - received sample ``y``
     - 16-bit I and Q
     - code / 2**15
   * - coefficient ``c`` (first-pass ``c1``, refined ``c2``)
     - 16-bit I and Q
     - code / 2**12
   * - channel estimate ``h``
     - 16-bit I and Q
     - code / 2**12
   * - equalized sample ``x``
     - 12-bit I and Q
     - code / 2**11

A coefficient is the equalizer gain, so ``x = c * y`` and the channel is ``h = 1 / c``.

Beat formats
------------

Position ``p`` (0 to 3) of a beat occupies bits ``[32p+31:32p]`` of ``ms_data``, ``fc_data`` and
``rc_data`` and bits ``[40p+39:40p]`` of ``dec_data``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits of one position
   * - sample (``ms_data``)
     - [15:0] I, [31:16] Q
   * - coefficient (``fc_data``, ``rc_data``)
     - [15:0] I, [31:16] Q
   * - decision (``dec_data``)
     - [11:0] equalized I, [23:12] equalized Q, [35:24] label, [39:36] reliability

The descriptor on ``ms_desc``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - ``channel``
     - upstream channel 0 to 7, selects the channel enable
   * - [6:4]
     - ``order``
     - bits per axis ``m``: 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM, 5 1024-QAM, 6 4096-QAM. Code 0
       is taken as 1 and code 7 as 6.
   * - [11:8]
     - ``subcarriers``
     - number of subcarriers ``S`` minus 1 (``S`` is 1 to 16)
   * - [15:12]
     - ``symbols``
     - number of symbols ``N`` minus 1 (``N`` is 1 to 16)
   * - [3], [7], [31:16]
     -
     - reserved, ignored

Minislots
---------

A minislot holds ``S * N`` samples, delivered packed and subcarrier-major. Sample ``j`` is symbol
``j mod N`` of subcarrier ``j div N``. It takes ``R = ceil(S * N / 4)`` ms beats, and beat ``b``
carries samples ``4b`` to ``4b + 3`` in positions 0 to 3. Positions past the last sample of the
last beat are ignored. The descriptor is read on the first beat of a minislot, and the
descriptors of its later beats are ignored.

The first-pass coefficients of a minislot take ``F = ceil(S / 4)`` fc beats, and beat ``b``
carries the coefficients of subcarriers ``4b`` to ``4b + 3``. Positions past ``S - 1`` are
ignored. The fc beats of a minislot are accepted only after the first ms beat of that minislot, so
``fc_ready`` stays low until then. The fc stream has no framing of its own; the k-th group of fc
beats belongs to the k-th minislot.

For each minislot the block sends ``F`` rc beats, in the same layout, and ``R`` dec beats, one for
each ms beat and with the same positions. Unused positions of the last dec beat and of the last rc
beat are zero. Both output streams keep the order of the minislots. There is no fixed order between
dec and rc beats, and an rc beat is offered as soon as its four refined coefficients are formed.

Processing
----------

Each step below is done per sample or per subcarrier, with ``m`` from the minislot's descriptor.
``W = 2**(12 - m)`` is the width of one decision cell on the 12-bit scale.

Equalizer (both passes)
  ``xI = sat(round(cI*yI - cQ*yQ, 16), 12)`` and ``xQ = sat(round(cI*yQ + cQ*yI, 16), 12)``.
  The first pass uses ``c1`` of the sample's subcarrier, the second pass uses ``c2``.

Slicer (both passes), for each axis value ``v`` (``xI`` or ``xQ``)
  - cell index ``i = floor(v / W)``, in ``[-2**(m-1), 2**(m-1) - 1]``
  - axis label ``l = i + 2**(m-1)``, an unsigned ``m``-bit number
  - offset in the cell ``o = v - i*W``, in ``[0, W - 1]``
  - distance ``d``: ``W - 1 - o`` for the lowest cell, ``o`` for the highest cell, and
    ``min(o, W - 1 - o)`` for any other. For ``m = 1`` the two cells are the lowest and highest.
  - axis reliability ``r = min(15, floor(d / 2**(7 - m)))``

  The label is ``lQ * 2**m + lI`` (12 bits, upper bits zero) and the reliability is
  ``min(rI, rQ)``. The decision point of an axis is the odd integer ``a = 2*i + 1``, which stands for
  the 12-bit value ``i*W + W/2``.

Re-estimator (per sample of the first pass)
  The first-pass decision gives ``a`` (I) and ``b`` (Q). A sample is used when its first-pass
  reliability is at least ``THRESH``.

  - ``qI = yI*a + yQ*b`` and ``qQ = yQ*a - yI*b`` (the sample times the conjugate decision)
  - decision energy ``e = a*a + b*b`` (2 to 7938)
  - ``z = clz13(e)``, the count of leading zeros of ``e`` as a 13-bit number, and
    ``u = floor(2**25 / (e * 2**z))``, the energy reciprocal (4102 to 8192)
  - ``s = 24 - z - m`` (7 to 18 for the energies that occur), and the sample's estimate with four extra fraction bits is
    ``gI = sat(round(qI*u, s), 20)`` and ``gQ = sat(round(qQ*u, s), 20)``

  Over the samples of one subcarrier that are used, the sums ``AI``, ``AQ`` and the count ``n``
  are formed. When ``n > 0`` the average is ``hI = sat(round(AI * V[n], 20), 16)``, and ``hQ`` alike,
  with ``V[n] = floor(2**16 / n + 1/2)``: 65536, 32768, 21845,
  16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461, 5041, 4681, 4369, 4096 for ``n`` = 1 to 16.

Reciprocal ``recip(z)`` of a complex code (used for the pilot estimate and for ``c2``)
  - ``E = zI*zI + zQ*zQ``. If ``E = 0`` the result is ``(32767, 0)``.
  - ``k = clz32(E)``, ``M = floor(E * 2**k / 2**20)`` (2048 to 4095), ``r = floor(2**23 / M)``
    (2048 to 4096)
  - with ``t = 19 - k``, ``outI = sat(round(zI * r, t), 16)`` and
    ``outQ = sat(round(-zQ * r, t), 16)``, where ``round(v, t)`` for ``t <= 0`` is ``v * 2**(-t)``.

  This is ``conj(z) * 2**24 / E``, so it maps a coefficient to a channel estimate and back.

Coefficient generator (per subcarrier ``j`` of a minislot)
  - pilot estimate ``p[j] = recip(c1[j])``
  - ``g[j] = h[j]`` when ``n[j] > 0``, else ``p[j]``
  - smoothing with ``T0 = TAP0`` and ``T1 = TAP1``:
    ``s[j] = sat(round(T0*g[j] + T1*(g[j-1] + g[j+1]), 8), 16)`` per component, where
    ``g[-1] = g[0]`` and ``g[S] = g[S-1]``
  - blend with ``B = min(BLEND, 256)``: ``b[j] = sat(round(B*s[j] + (256 - B)*p[j], 8), 16)`` when
    ``n[j] > 0``, and ``b[j] = p[j]`` when ``n[j] = 0``, so that a subcarrier whose decisions all fall
    below the threshold keeps its pilot estimate
  - ``c2[j] = recip(b[j])`` when the enable bit of the minislot's channel is set, else
    ``c2[j] = c1[j]``

The second pass equalizes and slices every sample with ``c2``. Each dec position carries the
second-pass ``xI``, ``xQ``, label and reliability. The channel enable changes only ``c2``, so the
timing of a minislot never depends on it.

Every minislot is processed with one configuration set, the one that was current when its first
pass started (see Configuration loads).

Timing
------

The block works in frames of four ``clk_core`` cycles, counted from the release of its internal
reset. ``ms_ready`` is high in at most one cycle of each frame, the last, so ms beats are accepted
at most once every four cycles, which is the full rate. One row of four samples moves through each
of the first pass, the re-estimate and the second pass in every frame.

An fc beat is written into the coefficient memory as two words, one in each of the next two frames
(one word if the beat carries only subcarriers of one pair). ``fc_ready`` is high only while the fc
beat register is empty and the first ms beat of the minislot that the next fc beat belongs to has
been accepted. So after a beat accepted in frame ``g``, the next fc beat is accepted no earlier than
frame ``g + 2`` when the beat has two words, and no earlier than frame ``g + 1`` when it has one.

A minislot is complete at the end of the frame in which the later of its last ms beat and its last
fc word is written. An ms beat accepted in the last cycle of frame ``f`` is written in frame
``f + 1``. An fc beat accepted in frame ``g`` has its words written in frames ``g + 1`` and
``g + 2``. The first pass of a minislot starts at the first frame boundary after it is complete, and
never before the first pass of the previous minislot has ended. The second pass of every row follows
its first pass by exactly 32 frames. The dec beat of a row is offered (``dec_valid`` high) in the
17th cycle of its second-pass frame, which is 144 cycles after the row's first-pass frame began.
The rows of a minislot follow one another at one row per frame, except where the coefficient word
budget below makes the first pass leave a frame empty.

The coefficient memory serves each of its users once a frame, so the first pass keeps a budget of
coefficient words. At each frame boundary where the row pipeline moves on (that is, outside a hold
for output back-pressure), the budget grows by one, to at most two, and the row that would start
in that frame is taken only if the budget covers its cost, which is then spent. Otherwise
the frame passes with no first-pass row. The cost of a row is the number of pairs of subcarriers
(subcarriers ``2k`` and ``2k + 1``) whose first sample lies in that row. It is at most one for a
minislot of two or more symbols, so such a minislot never waits, and it is two for a full row of a
one-symbol minislot. The budget is two after reset.

These rules hold exactly for every mix of minislots while ``dec_ready`` and ``rc_ready`` are high.
From them follow the two figures the testbench measures.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - value
   * - ``latency_cycles``
     - from the cycle in which the last ms beat of a full-size (16 x 16) minislot is accepted to the
       cycle in which its first dec beat is offered, at the sustained rate with both outputs ready
     - 149
   * - ``minislot_cycles``
     - mean spacing of the first dec beats of successive full-size minislots, back to back, over at
       least eight minislots in steady state
     - 256

The latency that the requirements bound, from the last first-pass sample of a minislot to its first
second-pass output, is largest for a minislot of one row and is then 138 cycles, against a limit
of 180. Longer minislots give less, since their second pass begins while later rows are still in
their first pass.

Rates below the full rate:

- A one-symbol minislot runs at 0.5 samples per cycle, because of the word budget, and its fc beats
  are limited alike. Every row still reaches its second pass exactly 32 frames after its first.
- The block holds 16 minislots, each in a slot from its first ms beat to the end of its second
  pass, which for a minislot of ``R`` rows is about ``2R + 33`` frames. A slot can take the first ms
  beat of a new minislot from the frame after the second-pass frame of the last row of the minislot
  that it held. The fc beat of a one-row minislot can only follow its ms beat, so when the ms beat
  is accepted in frame ``A`` the last fc word is written in frame ``A + 2`` (``A + 3`` when the
  minislot has three or four subcarriers), the first pass starts at ``A + 3`` (``A + 4``) and the slot
  is free again from frame ``A + 36`` (``A + 37``). A stream of one-row minislots therefore runs at
  16 minislots per 36 frames, or per 37 frames when they have three or four subcarriers.
- ``dec_ready`` low holds the whole row pipeline once the dec output buffer has no room for the rows
  already in the second pass, and ``rc_ready`` low holds it once the rc output buffer has no room
  for the beats that rows in flight can complete. The dec output buffer has six entries, one
  reserved by each row at its second-pass read, and the rc output buffer sixteen, reserved at the
  first-pass read of the row that completes them. No beat is ever dropped. While the pipeline is
  held, ``ms_ready`` keeps accepting beats until the 16 minislot slots are full.

Registers
---------

The register bank is an AHB-Lite slave on ``hclk``. Only aligned 32-bit accesses (``hsize`` = 2)
are supported. A transfer with any other size, or to an address not listed, gets the two-cycle
ERROR response, with no wait state before it, and has no effect. A write to a read-only register
also gets ERROR. IDLE and BUSY transfers get a zero-wait OKAY. Configuration registers answer with
no wait state. Counter reads wait (``hreadyout`` low) for the snapshot handshake with the core,
so a counter read has at most 12 wait states.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x43484501
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``LOAD_BUSY``, a configuration load is pending or in flight; [1] ``CORE_RESET``, the
       core is in reset, 1 from at most 4 ``hclk`` cycles after ``rst_core_n`` falls until at most
       4 ``hclk`` cycles after it rises
   * - 0x010
     - ``THRESH``
     - RW
     - 0x00000004
     - [3:0] reliability threshold; a decision is used when its reliability is at least this value
   * - 0x014
     - ``BLEND``
     - RW
     - 0x000000C0
     - [8:0] weight ``B`` of the decision-directed estimate in 1/256; values above 256 act as 256
   * - 0x018
     - ``TAPS``
     - RW
     - 0x00400080
     - [8:0] ``TAP0``, centre tap; [24:16] ``TAP1``, side tap; both in 1/256
   * - 0x01C
     - ``CHAN_EN``
     - RW
     - 0x000000FF
     - [7:0] channel enables, one bit per channel
   * - 0x020
     - ``MINISLOTS``
     - RO
     - 0
     - minislots whose last decisions have been formed, which is no later than the offer of their
       last dec beat, modulo 2**32
   * - 0x024
     - ``EXCLUDED``
     - RO
     - 0
     - first-pass decisions left out by the threshold, modulo 2**32 (samples of the minislot only,
       not the unused positions of its last row)
   * - 0x028
     - ``PILOT_KEPT``
     - RO
     - 0
     - subcarriers that kept the pilot estimate because no decision was used, modulo 2**32

``TAP0``, ``TAP1`` and ``BLEND`` are unsigned. Unused bits read as zero and are ignored on writes. The counters live in the core, are cleared only
by the core reset and count for every channel, enabled or not.

Configuration loads
~~~~~~~~~~~~~~~~~~~

The four configuration registers are held on ``hclk`` and copied as one set into the core. The core
keeps two copies. A load writes the copy that no minislot in flight uses, and then makes it current.
A minislot uses the copy that was current when its first pass started, from its re-estimate to the
end of its refined coefficients.

- Any write to a configuration register starts a load of the whole set, taken from the registers
  when the load is sent. A write that arrives while a load is in flight marks another load, which is
  sent when the first completes, so the core always ends with the last values written.
- Each reset also starts such a load, and ``STATUS.LOAD_BUSY`` is 1 from the release of either
  reset until that load has been made current.
- ``STATUS.LOAD_BUSY`` is 1 from the write's data phase until the load that carries it has been
  made current. A minislot whose first pass starts after ``LOAD_BUSY`` has read as 0 uses the new
  values. A minislot whose first pass started before the write's data phase uses the old ones. A
  minislot in between uses one set or the other, never a mix.
- When both copies are in use the load waits until the minislots that use the older copy have
  formed their last refined coefficient.

Counter reads
~~~~~~~~~~~~~

A read of a counter sends a snapshot request to the core. The core returns the counter's value at
the ``clk_core`` edge where the request arrives, without the increment of that edge. The
read completes when the value is back. While the core is in reset a counter read completes at once
and returns 0.

Resets
------

Each reset pin is asynchronous to the clocks. Its fall and its rise both reach the logic of its
domain through a two-flop synchronizer on its own clock, while the four stream handshake outputs
(``rst_core_n``) and, from release 1.2, the AHB-Lite response (``hresetn``) follow the pin at once.
Both clocks must run at all times, during either reset too.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - the other domain
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - every minislot in flight and its data, the slots, both output buffers, the counters and both
       configuration copies. After it, the ms stream begins with the first beat of a minislot and
       the fc stream with the first beat of that minislot's group.
     - keeps its registers. Counter reads complete at once with 0. Once the core is out of reset
       the whole configuration is loaded again, and ``ms_ready`` and ``fc_ready`` stay low until that
       load has been made current.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the configuration registers (to their reset values), any load or counter read in flight
     - keeps running with its current copy. Once ``hresetn`` is released the reset values are
       loaded as a normal load.

While ``rst_core_n`` is low, ``ms_ready``, ``fc_ready``, ``dec_valid`` and ``rc_valid`` are 0 from
the moment it falls, so no beat is accepted or offered by a core in reset.

While ``hresetn`` is low the AHB-Lite slave is idle, as the AMBA 3 AHB-Lite Protocol
Specification (section on reset) asks of a slave in reset. ``hreadyout`` is 1 and ``hresp`` is
OKAY at the pins at most 1.5 ns after ``hresetn`` falls at its pin, at any phase of ``hclk``. That
bound is one ``hclk`` period less the 1.0 ns AHB output budget, so the master sees the idle
response at the first ``hclk`` edge that comes at least one period after the fall. The two
response flops are set and cleared asynchronously by the pin for this, and they stay at 1 and
OKAY until the first transfer after the release. A transfer in progress at the fall ends as
follows.

.. list-table::
   :header-rows: 1

   * - transfer at the fall
     - what the master sees
   * - counter read in its wait states
     - the read completes with OKAY. ``hrdata`` is not the counter's value, because it holds the
       last read data until the bank's synchronized reset clears it to 0, and the counter request
       in flight is dropped.
   * - ERROR response, first cycle (``hreadyout`` 0, ``hresp`` ERROR)
     - the response turns to 1 and OKAY, so the transfer completes with OKAY
   * - ERROR response, second cycle (``hreadyout`` 1, ``hresp`` ERROR)
     - ``hresp`` turns to OKAY, so the transfer completes with OKAY
   * - write in its data phase
     - the write completes with OKAY. The register takes ``hwdata`` at the end of the data phase
       if the bank's synchronized reset has not acted by then, and the reset values replace it
       when it does.
   * - read in its data phase
     - the read completes with OKAY and its data
   * - none
     - ``hreadyout`` stays 1 and ``hresp`` OKAY

Until release 1.1 the two flops took ``hresetn`` at the ``hclk`` edge instead, so between the fall
and the first edge, which is at most one ``hclk`` period, both outputs kept their value.

An AHB transfer whose address phase falls in the first cycles after ``hresetn`` rises, while the
register bank's internal reset is still held by its synchronizer, is not lost. Its address phase
is captured, and ``hreadyout`` is held low in its data phase until the register bank is out of
reset, after which the transfer completes normally.

When both resets are released in either order, the configuration load described above runs once
both domains are out of reset, and ``ms_ready`` rises after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB write to a configuration register while a load of it is in flight
     - the register takes the new value at once, the load in flight carries the older set, and a
       second load follows with the new set
   * - counter read while the counter counts
     - the value at the edge where the request reaches the core, without that edge's increment
   * - fc ingress and the coefficient generator on the coefficient memory
     - never the same word: fc writes first-pass words and the generator writes refined words, each
       in its own access slot
   * - ms ingress and the three passes on the received-sample memory
     - one access each per frame in fixed cycles, so no two meet
   * - counter read and core reset
     - the read completes at once with 0 once the reset is seen on ``hclk``, at most 4 ``hclk``
       cycles after ``rst_core_n`` falls; a read in flight when the reset falls returns 0 or the value

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed and the chip enables of every memory
macro are held low. ``scan_en`` high shifts the 16 chains, and ``scan_en`` low for one edge of the
shift clocks captures the functional inputs of every flop. Functional behaviour in test mode is not
defined beyond that capture.
