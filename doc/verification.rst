che verification
================

The block is checked at three levels. The Python model in ``model/che_model.py`` is written from
the interface specification and is bit-exact to it. Unit testbenches under ``tests/unit/`` compare
each datapath unit and the crossings with the model or with a register model, over random and
corner inputs. The top-level testbench ``tb/che_tb.sv`` was written from the specification alone,
by an engineer who did not write the RTL, and checks the block at its ports.

Reference model and vectors
---------------------------

``model/gen_cases.py`` writes the bench's stimulus and expected outputs into ``tests/cases/``,
from fixed seeds. Channels are smooth in frequency with gains from 0.35 to 2, symbols are drawn
from the descriptor's order, and noise is set against each minislot's weakest subcarrier. Every
minislot is evaluated under two configuration sets, so that the bench can accept either set for a
minislot that starts while a load is in flight, and never a mix.

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``ms.hex``
     - an ms beat, ``{ms_desc, ms_data}``
   * - ``fc.hex``
     - an fc beat
   * - ``minislots.hex``
     - a minislot: rows, fc beats, ``N - 1``, ``S - 1``, order, channel
   * - ``cfg.hex``
     - the register values of set 0, then set 1 (``THRESH``, ``BLEND``, ``TAPS``, ``CHAN_EN``)
   * - ``dec0.hex``, ``dec1.hex``
     - an expected dec beat under set 0 or set 1
   * - ``rc0.hex``, ``rc1.hex``
     - an expected rc beat under set 0 or set 1
   * - ``cnt0.hex``, ``cnt1.hex``
     - a minislot's ``EXCLUDED`` and ``PILOT_KEPT`` increments under set 0 or set 1
   * - ``info.hex``
     - the number of minislots

``python3 -m pytest model`` checks each formula against hand-computed values and re-runs the model
on every committed case.

Top-level testbench runs
------------------------

Every run checks each dec and rc beat bit for bit, the order of minislots, that no beat is
handshaked while ``rst_core_n`` is low, and that ``ms_ready`` is high in one fixed cycle of the
frame. The runs together take about 1.2 s.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - 24 full-size minislots back to back with both outputs ready, exact timing, the counters;
       prints ``FIGURE minislot_cycles``; its activity is the power workload
   * - ``latency``
     - prints ``FIGURE latency_cycles`` for full-size minislots at the sustained rate, and bounds
       the one-row minislot's latency by 180 cycles
   * - ``orders``
     - every order and size corner, with exact and with irregular arrivals
   * - ``mixed``
     - the first-pass start rule and dec timing of every minislot in a mix of sizes, including
       one-symbol rows behind a one-row minislot
   * - ``rates``
     - sustained 16 x 4, 16 x 3, 16 x 5 and 16 x 6 streams at full rate
   * - ``backpressure``
     - random and long stalls on ``dec_ready`` and ``rc_ready``, nothing lost or reordered
   * - ``config``
     - configuration writes at several points of a minislot under traffic, ``LOAD_BUSY``, the
       switch-over rule
   * - ``threshold``
     - a minislot whose decisions all fall below the threshold, a disabled channel, all counters
   * - ``ahb``
     - every register and reset value, errors, IDLE and BUSY, ``hready`` from a second slave
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic at every cycle offset of a frame, at the minimum length,
       reads during and in the first cycle after it, the reload before ``ms_ready``
   * - ``reset_host``
     - ``hresetn`` alone with a read, a load or nothing in flight, a first-cycle access after it
   * - ``reset_both``
     - random start states, both resets together and in each cycle of a load and of a counter read

The figures of the bench and their pass state are in ``runs/`` and the README. Misses stand in
``signoff/pending``.

Not covered by the bench
------------------------

- Counter wrap-around and test mode.
- rc beat timing, which is checked only for order and a lower bound.
- A minislot that starts while a multi-register write is still being loaded can legally use an
  intermediate set, which the case files do not hold. Such minislots are noted and not judged.
