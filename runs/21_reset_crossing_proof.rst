Proof of the response flops on hresetn
======================================

The sign-off configuration has one crossing of scheme ``other``: ``hresetn`` from its pin to the
two response flops of the register bank (``u_regbank.hreadyout*``, ``u_regbank.hresp*``). Its
reason said that the flops can resolve late only at the assertion, and that at the release both
next values are the same whatever the flops take. The sign-off command accepts such an entry on its
reason, so nothing had checked it. ``make proofs`` now proves it with SymbiYosys, on
``che_regbank`` and ``u_host_reset_sync`` as ``che`` connects them. The RTL is unchanged.

A free sample after every low edge
----------------------------------

A variant of the harness let the response flops take either value at every edge after one where
the synchronizer had taken the pin low. It failed at once on the claim for the reset itself:

.. code-block:: text

   SBY  4:20:51 [coarse] summary:   failed assertion reset_release.idle_in_reset at
        reset_release.sv:156.7-156.51 step 2

The trace lets the flops take 1 at the second edge of a reset, where the pin has already settled low.
A pin changes once per fall or rise, so the harness of the target gives it a state at each edge
(high, falling, low, rising), and every reader takes 0 or 1 on its own only at a falling or rising
edge. The master is one of those readers.

Result
------

The harness assumes that a master drives IDLE in the cycle after an edge where it took the pin low,
and that a reset has at least three settled low edges, the least that the specification's minimum
of 4 ``hclk`` cycles gives. ``hready`` and the core side of the crossing are free, and the design
starts from any state with the pin high.

.. code-block:: text

   SBY  4:29:06 [reset_release] engine_0: Property proved.  Time =     0.03 sec
   SBY  4:29:06 [reset_release] summary: engine_0 (abc pdr) returned PASS
   SBY  4:29:07 [reset_release_induction] summary: successful proof by k-induction.
   SBY  4:29:09 [reset_release_busy_master] summary:   failed assertion reset_release.idle_at_release
        at reset_release.sv:157.7-157.53 step 5
   prove: PASS, 17 of 17 as expected

.. list-table::
   :header-rows: 1

   * - claim
     - before
     - after
   * - after the release edge the flops hold 1 and OKAY, whichever value they take there
     - written reason
     - proved, abc pdr and k-induction (smtbmc z3, depth 3), unbounded
   * - after every settled low edge the flops hold 1 and OKAY
     - written reason
     - proved, same runs
   * - at the falling edge
     - may resolve late
     - not asserted, may take the reset value or the normal next value

The bad cases fail as follows:

- ``master_idle`` dropped: at the rising edge a master starts a NONSEQ transfer with ``hsel`` and
  ``hready`` high. The bank is still held by its synchronizer, captures the transfer and drives
  ``hreadyout`` low with a sample of 1, against 1 with a sample of 0.
- One settled low edge: the synchronizer releases the bank at the rising edge, and a transfer
  captured before the reset starts as a counter read, so ``hreadyout`` goes low.
- ``test_mode`` at 1: the synchronizer is bypassed, a captured transfer kept through the reset
  with ``hready`` low starts at the release, and ends as ERROR.
- The response flops without the pin: ``hreadyout`` stays low after the first settled low edge,
  because the synchronized reset acts two edges later.

Two further runs were made outside the target. With two settled low edges, a reset of 3 cycles,
the proof passes. With a generated copy of ``che_reset_sync`` that gives out its first stage, one
stage shorter, it passes too, because a single stage still holds the bank's reset at the rising
edge. That is why the bad case for the synchronizer bypasses it instead.

``make proofs`` ran on commit 9c603b1 in 459 s, one process at a time, of which the seven reset
checks took about 1 s each. ``make mutant-proofs`` now names the same target.
``signoff run signoff/che.toml --only lock,design`` reads the configuration with the new reason
(design 14 of 14, SIGNOFF PARTIAL).

Not covered: the netlist, where a hazard in the gates in front of the two flops could still show
while the pin changes; test mode; and the master, whose behaviour is only assumed. The full
sign-off command was not run on this change, and CI is unchanged, because the target takes about
eight minutes.
