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

Two cases aim at faults that ordinary traffic leaves hidden. In ``corners`` every first-pass
coefficient of three minislots is moved by a few codes, so that the Q product of its pilot
reciprocal lies less than 8 codes above a rounding step, and four further minislots are drawn
until some Q blends under ``BLEND`` = 127 lie 2 codes below one. Both only where the refined
coefficient then changes. Set 1 of the case has ``BLEND`` = 0, which passes the pilot estimate to
the reciprocal unchanged. ``short`` holds 32 minislots of one row each.

``python3 -m pytest model`` checks each formula against hand-computed values and re-runs the model
on every committed case.

Top-level testbench runs
------------------------

Every run checks each dec and rc beat bit for bit, the order of minislots, that no beat is
handshaked while ``rst_core_n`` is low, and that ``ms_ready`` is high in one fixed cycle of the
frame. The runs together take about 0.9 s of Verilator wall time (152 us simulated).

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
     - random and long stalls on ``dec_ready`` and ``rc_ready``, nothing lost or reordered, and
       stalls of 8 to 160 cycles under a stream of one-row minislots
   * - ``config``
     - configuration writes at several points of a minislot under traffic, ``LOAD_BUSY``, the
       switch-over rule
   * - ``threshold``
     - a minislot whose decisions all fall below the threshold, a disabled channel, all counters,
       the rounding corners of the blend and the pilot reciprocal
   * - ``ahb``
     - every register and reset value, errors, IDLE and BUSY, ``hready`` from a second slave
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic at every cycle offset of a frame, at the minimum length,
       reads during and in the first cycle after it, the reload before ``ms_ready``
   * - ``reset_host``
     - ``hresetn`` alone with a read, a load, an ERROR response or nothing in flight, a
       first-cycle access after it, an idle response from the second edge of the reset
   * - ``reset_both``
     - random start states, both resets together and in each cycle of a load and of a counter read

The figures of the bench and their pass state are in ``runs/`` and the README. Misses stand in
``signoff/pending``.

Mutants
-------

The first draw of ``signoff run --only mutants`` left five survivors, and we added the stimulus
above for three of them. Two of those were then caught. Run 11 left three survivors among the
control mutants (96, 101 and 104). With the bench of commit a1428ec, ``signoff run --only
bench,mutants,coverage`` catches 30 of 30 and 18 of 20 of the same draw, 104 in ``backpressure``,
and 96 and 101 survive.

- A constant bit of the blend product's Booth rows (Q) adds 2 to 32 codes below the rounding bit.
  The bench used only blend weights of 0, 192 and 256, whose products are multiples of 64, so the
  error never crossed a step. The ``corners`` case catches it.
- Bit 3 of the low carry of the pilot reciprocal's Q product stuck at 0 takes 8 codes off a
  product that is then shifted by 12 to 17 bits. Only a product within 8 codes of a step shows
  it, and only through a reciprocal sensitive to one code. The ``corners`` case catches it.
- ``first_valid`` stuck at 1 (run 11, mutant 104) makes lane 0 write decisions in held frames,
  to the decision rows of the row at position 0, whose read the hold postpones. Those rows still
  belong to the minislot four places earlier, and its re-estimate read at position 4 is postponed
  by the same hold. Data is lost only when five consecutive one-row minislots fill positions 0 to
  4 at a hold, which needs a queue of complete minislots when the hold comes. The random stalls
  of ``backpressure`` reached that with some seeds only. The run now ends with two rc stalls of
  300 cycles separated by a release of 4, 6 or 12 cycles. The first stall lets one-row minislots
  queue up, and the second holds the pipeline again a few frames after the first pass has
  resumed, so the positions are full of consecutive minislots.
- ``second_read_tail`` loaded in every cycle instead of only in phase 3 (run 11, mutant 101)
  changes no output. Its only reader, ``second_window_tail``, takes it at the edge that ends
  phase 0, and the edge before that ends phase 3 in every frame, where the register is loaded in
  both designs. The phase counter is held at 0 by the core reset, so the only phase-0 edges with
  another edge before them are those in reset and the first one after it. At those edges
  ``second_read_valid`` is 0, so ``second_window`` is 0 and the differing tail only reaches the
  present bit of tags that travel with no valid decision. The dec beat register is written only by
  a valid decision.
- The ``center_pass`` register of the coefficient generator loaded in every cycle (run 11, mutant
  96) changes no output. It is read only at the next estimate of the same minislot (a step that
  completes the one before it, or the deferred last step), and the value it then holds is
  ``!CHAN_EN[channel]`` of the fields one cycle earlier instead of those of the previous estimate.
  Between two estimates of one minislot the re-estimator only carries that minislot's samples,
  because the window fields follow the re-estimate stream, which moves on only when a row of the
  pipeline enters position 4. Held and bubble frames keep the last row's fields. The channel and
  the configuration copy are therefore those of the same minislot, and a load never writes a copy
  that a minislot in flight uses.

The sign-off command replaces a mutant that it proves equivalent, and it replaced neither 96 nor
101, so both stay survivors in its figures. ``make mutant-proofs`` proves the argument for 101 in
full, and the one for 96 in full under three premises that are checked only to a bounded depth.

Proofs of mutants 96 and 101
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/formal/prove`` writes each mutant into the build folder as a copy of its module, renamed
with ``_mutant``, in which the register is moved into a block of its own whose condition is
``1'b1``. The script fails if the line that the draw names no longer holds that condition and
register. A harness puts the original and the mutant side by side on the same inputs and asserts
their outputs equal in every cycle, valid or not. SymbiYosys runs the proofs on this model:

- Each clock gate is the kit cell's latch and AND gate (``tests/formal/ICGx1_ASAP7_75t_L.sv``),
  and ``formalff -declockgate`` turns it into an enable on the ungated clock. Register arrays are
  mapped to flops first, and the script fails if a latch is left.
- The RTL's own assertions are left out. An undefined value, such as a read past the end of an
  array, is zero in both copies.
- Both copies start from the same state, which is otherwise free. Every register of the mutant
  copy outside a listed chain is read from its partner in the original and asserted equal to it in
  every cycle. The proof of those assertions makes the substitution sound, and it leaves the
  solver only the chain that the mutant can change. The harness states an invariant for each
  register of the chain.

For 101 the scope is the sequencer with lane 1 and slicer 1, because the lane tag
(``second_tag``) leaves the sequencer and comes back as ``second_decision_tag``. The chain is
``second_read_tail``, ``second_window_tail`` and the tag registers of the sequencer, the lane and
the slicer. Its invariants are the argument above: the tails differ only when the present phase
is not 0 or ``second_read_valid`` is 0, ``second_window_tail`` only when ``second_window`` is 0,
and each tag only in its present bit (5) and only while the valid bit beside it is 0. One bad
case compares the lane tag as an output, which differs after a reset. The other loads the tail in
phase 2 instead of in every cycle, a mutant of the same register that changes ``dec_beat``.

For 96 the scope is the coefficient generator, and the harness assumes three premises on its
inputs. A monitor calls a minislot open from an estimate that is not its last (``estimate_last``
0) to the next estimate, and closes it on a core reset.

- ``in_order``: an estimate of a subcarrier other than 0 comes only while a minislot is open.
- ``fields_held``: while a minislot is open, ``estimate_copy`` and ``estimate_channel`` keep the
  values of its last estimate in every cycle without an estimate.
- ``enables_held``: while a minislot is open, ``CHAN_EN`` of its copy keeps its value.

The invariants are that both copies of ``center_pass`` hold the inverted enable of the open
minislot's channel, and that the copies agree whenever the deferred step reads the register.
``tests/formal/premises_096.sv`` asserts the same premises on the outputs of the configuration
crossing, the sequencer, the re-estimator and the generator together, from a free state reset in
the first cycle. The host side of the crossing runs on the core clock there, and the synchronized
load request and the load set are cut free, so a load can arrive in any cycle. This check is
bounded. An attempt with ``abc pdr`` on the sequencer and the re-estimator alone, for the first two
premises, did not converge in 40 minutes and is not part of the target.

Each check has a bad case that must fail, and the target fails if any proof or bad case ends
otherwise, or times out (30 minutes each). The figures below are from one run of ``make
mutant-proofs`` on commit 33ca3e0, one process at a time, 410 s in all. The proofs are on the RTL,
not on a netlist.

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - result
     - time
   * - ``mutant_101``
     - smtbmc z3, k-induction, depth 1
     - PASS, full proof
     - 10 s
   * - ``mutant_101_second_tag``: the lane tag compared as an output
     - smtbmc z3, BMC, depth 8
     - FAIL at step 3, as expected
     - 115 s
   * - ``mutant_101_phase_2``: the tail loaded in phase 2 instead, invariants dropped
     - abc bmc3, depth 24
     - FAIL at step 10 (``dec_beat`` differs), as expected
     - 25 s
   * - ``mutant_096``: premises assumed
     - smtbmc z3, k-induction, depth 1
     - PASS, full proof under the premises
     - 16 s
   * - ``mutant_096_fields_free``: ``fields_held`` dropped
     - abc bmc3, depth 32
     - FAIL at step 3 (``flags_1`` differs), as expected
     - 15 s
   * - ``premises_096``
     - abc bmc3, depth 64
     - PASS, bounded: no violation in 64 cycles after a reset
     - 125 s
   * - ``premises_096_reach``: asserts that no estimate finds its minislot open
     - abc bmc3, depth 64
     - FAIL at step 50, as expected, so the depth covers such estimates
     - 30 s
   * - ``premises_096_last_subcarrier``: every sample marked as its minislot's last subcarrier
     - abc bmc3, depth 64
     - FAIL on ``in_order`` at step 50, as expected
     - 34 s
   * - ``premises_096_live_copy``: the re-estimate copy taken from ``cfg_current``
     - abc bmc3, depth 64
     - FAIL on ``fields_held`` at step 51, as expected
     - 28 s
   * - ``premises_096_unguarded_load``: a load that ignores the copy's users
     - abc bmc3, depth 64
     - FAIL on ``enables_held`` at step 50, as expected
     - 13 s

Mutant 101 is therefore equivalent: for any inputs, from any state that both copies share, every
output of the sequencer except the lane tag is the same in every cycle, and the tag differs only in
a bit that no valid decision carries. Mutant 96 changes no output of the generator while its
inputs keep the three premises, and the premises hold for the first 64 cycles after a reset, which
covers the first estimates of the first minislots and loads in flight, but not a long run of
traffic. Mutant 96 stays a survivor whose argument rests on that bounded check. Neither proof
changes the sign-off command's figures, which count both as survivors.

Response flops at a bus reset
-----------------------------

The two response flops of the register bank (``ready_q`` and ``resp_q``, which drive
``hreadyout`` and ``hresp``) take ``hresetn`` straight from its pin, so they sample an
unsynchronized input at the edges where it changes. ``make proofs`` checks the claim that the
sign-off configuration makes for them. ``tests/formal/reset_release.sv`` holds ``che_regbank``
and the host reset synchronizer, connected as in ``che``, with ``test_mode`` at 0.

The harness gives the pin one of four states at each ``hclk`` edge: high, low, falling or rising.
At a falling or rising edge each reader of the pin takes 0 or 1 on its own. The readers are the
synchronizer's first flop, the two response flops (one shared sample) and the master. At every
other edge they all take the settled value. The design starts from any state with the pin high,
and every other input is free, ``hready`` and the core side of the crossing included. Two
premises are assumed:

- ``master_idle``: a master that took the pin low at an edge drives ``htrans`` IDLE in the next
  cycle (AMBA 3 AHB-Lite Protocol Specification, section on reset, and the interface
  specification, Resets).
- ``pin_low``: every reset has at least three settled low edges between its falling and rising
  edges. A pulse of the specification's minimum, 4 ``hclk`` cycles, whose fall and rise both land
  on an edge leaves exactly three.

The assertions are:

- ``idle_in_reset``: after every settled low edge, ``hreadyout`` is 1 and ``hresp`` is OKAY.
- ``idle_at_release``: after the rising edge, ``hreadyout`` is 1 and ``hresp`` is OKAY, whichever
  value the response flops took there.

At the release both values of the sample therefore lead to the same next state, so the flops
cannot resolve late there. Each flop's own next value is the same for both values, so it does not
matter that the harness gives them one sample. At the falling edge nothing is asserted. The flops
may take either their reset value or their normal next value there, and from the next edge on
they hold 1 and OKAY until the release.

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - result
   * - ``reset_release``
     - abc pdr
     - PASS, unbounded
   * - ``reset_release_induction``
     - smtbmc z3, k-induction, depth 3
     - PASS, unbounded
   * - ``reset_release_reach``: asserts that no release edge is reached
     - smtbmc z3, BMC, depth 12
     - FAIL at step 5, as expected, so the premises admit a release
   * - ``reset_release_busy_master``: ``master_idle`` dropped
     - abc pdr
     - FAIL on ``idle_at_release`` at step 5, as expected
   * - ``reset_release_short``: one settled low edge, a reset of 2 cycles
     - abc pdr
     - FAIL on ``idle_at_release`` at step 3, as expected
   * - ``reset_release_bypass``: ``test_mode`` at 1, so the synchronizer is bypassed
     - abc pdr
     - FAIL on ``idle_at_release`` at step 5, as expected
   * - ``reset_release_no_pin``: the response flops without the pin
     - abc pdr
     - FAIL on ``idle_in_reset`` at step 2, as expected

Each check takes about 1 s (commit 9c603b1). A run outside the target with two settled low edges,
a reset of 3 cycles, also passed, so the specification's minimum has one cycle of margin. The
proof is on the RTL. A hazard in the gate-level logic in front of the two flops, while the pin changes, is not
covered, and neither is test mode.

Response flops of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO of release 1.2 (``doc/eco.rst``) the two flops are set and cleared asynchronously by
the pin. ``make eco-proofs`` runs every proof of ``tests/formal/prove`` on the patched copy
(``--rtl build/eco/src``), and adds the harness ``tests/formal/reset_release_async.sv``, which only
that copy holds. The proof script turns the asynchronous set into a synchronous one
(``async2sync``, after the clock gates are made enables): in a cycle in which the pin is low the
flops show their set value, and the edge that ends the cycle loads it. The pin is low at the flops
from the fall on. At the release edge a free sample chooses whether the flops miss the release and
load the set value again or take D. A fall just before an edge changes ``ready_q`` so late that
each flop that reads it may take either value, and the harness may start right after a fall from
any state to cover that. The premises are those of the frozen harness.

The assertions are:

- ``idle_in_reset``: after the falling edge and after every low edge, ``hreadyout`` is 1 and
  ``hresp`` is OKAY.
- ``idle_at_release``: after the release edge, whichever value the flops took there.
- ``idle_while_held``: after every edge while the host reset synchronizer still holds the bank,
  except after an address phase to the slave, since such a transfer is legally held in wait.

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - result
   * - ``reset_release_async``
     - abc pdr, traces by z3
     - PASS, unbounded
   * - ``reset_release_async_induction``
     - smtbmc z3, k-induction, depth 3
     - PASS, unbounded
   * - ``reset_release_async_reach``: asserts that the end of the synchronizer's hold is not reached
     - smtbmc z3, BMC, depth 12
     - FAIL at step 5, as expected
   * - ``reset_release_async_busy_master``: ``master_idle`` dropped
     - abc pdr
     - FAIL on ``idle_at_release`` at step 4, as expected
   * - ``reset_release_async_short``: a reset of 2 cycles
     - abc pdr
     - FAIL on ``idle_at_release`` at step 2, as expected
   * - ``reset_release_async_bypass``: ``test_mode`` at 1
     - abc pdr
     - FAIL on ``idle_at_release`` at step 4, as expected
   * - ``reset_release_async_no_pin``: the flops without the pin, starting with the pin high
     - abc pdr
     - FAIL on ``idle_in_reset`` at step 1, as expected
   * - ``reset_release_async_set_at_edge``: the set taken at the edge, as in release 1.1
     - abc pdr
     - FAIL on ``idle_in_reset`` at step 1, as expected

The 17 proofs of the frozen RTL give the same results on the patched copy, so ``make eco-proofs``
ends with 25 of 25 as expected, in about 5 minutes. The proof covers the window up to the end of
the synchronized reset. That the response stays idle from there until the first transfer is left to
the bench, and a gate-level glitch on the two outputs while the pin changes is not covered.

Not covered by the bench
------------------------

- Counter wrap-around and test mode.
- rc beat timing, which is checked only for order and a lower bound.
- A minislot that starts while a multi-register write is still being loaded can legally use an
  intermediate set, which the case files do not hold. Such minislots are noted and not judged.
