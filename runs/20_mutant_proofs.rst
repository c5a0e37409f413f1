Proofs of control mutants 96 and 101
====================================

Since run 11 two control mutants of the sign-off draw survive every bench run:

.. code-block:: text

   96: rtl/che_coef_gen.sv:183: u_reestimator.estimate_valid stuck at 1 as the condition of
       'if (estimate_valid) begin', in the logic of u_coef_gen.center_pass
   101: rtl/che_sequencer.sv:1082: 'phase == 2'd3' stuck at 1 as the condition of
       'if (phase == 2'd3) begin', in the logic of u_sequencer.second_read_tail

The sign-off command proved neither equivalent, and ``doc/verification.rst`` (Mutants) argued
that neither changes an output. ``make mutant-proofs`` now checks both arguments with SymbiYosys. The RTL, the draw and the bench are unchanged.

Plain miter from zero
---------------------

The first harness compared two full copies of the sequencer, lane 1 and slicer 1 from an all-zero
start with ``abc pdr``. It ran for 20 minutes, reached frame 20 and was stopped. From zero, no
output can differ before the second pass reads its first row, 33 frames after the first ms beat,
so the bad case (the lane tag compared) needs a trace of about 150 cycles. ``abc bmc3`` reached
frame 22 of it in 275 s, with both copies of the datapath in every frame.

Shared free start
-----------------

The proofs now start both copies from one free state. The script reads each register of the
mutant copy outside the chain that the mutant can change from its partner in the original, and
asserts the two equal in every cycle, so the copies' logic merges and k-induction of depth 1
closes. The first run of this harness failed at step 0 on bit 0 of ``pilot_coef``: the free state
held ``pilot_queue_read`` = 12, past the end of the 12-entry queue, and the solver chose the
undefined read apart in each copy. Undefined values are now zero in both copies. The lane tags
then failed induction through ``u_slicer1.label_axis``, which follows the order bits of the tag in
every cycle, so the tag invariants state that only bit 5 may differ.

.. code-block:: text

   SBY  3:58:39 [mutant_101] summary: successful proof by k-induction.
   SBY  4:00:34 [mutant_101_second_tag] summary:   failed assertion mutant_101.second_tag_equal
        at tests/formal/mutant_101.sv:98.5-98.73 step 3
   SBY  4:01:15 [mutant_096] summary: successful proof by k-induction.

Premises of 96
--------------

``abc pdr`` on the sequencer and the re-estimator, for ``in_order`` and ``fields_held``, ran its
full 40 minutes without a result, and on the re-estimator alone, with the same premises assumed
on its samples, it had no result after 3 minutes. Both were left out of the target. The premises
are instead checked by ``abc bmc3`` over the crossing, the sequencer, the re-estimator and the
generator for 64 cycles after a reset. The first estimate that finds its minislot open comes at
step 50, so the check covers the first 14 cycles of such estimates. A run to depth 70 had reached
frame 66 after six minutes and was stopped, against about two minutes for depth 64. Each premise fails on its
own fault.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - 101
     - written argument
     - proved equivalent, from any shared state
   * - 96
     - written argument
     - proved equivalent under three premises, which hold for 64 cycles after a reset

The lines above and the figures in ``doc/verification.rst`` (Mutants) are from one run of ``make
mutant-proofs`` on commit 33ca3e0, which ended 10 of 10 as expected in 410 s. Loaded in phase 2
instead of in every cycle, the same register changes ``dec_beat`` at step 10, which shows that the
harness of 101 sees a mutant of that register that does change an output.

.. code-block:: text

   SBY  4:03:35 [premises_096] summary: engine_0 (abc bmc3) returned PASS
   SBY  4:05:19 [premises_096_unguarded_load] summary:   failed assertion premises_096.enables_held
        at premises_096.sv:220.7-220.69 step 50
   mutant_proofs: PASS, 10 of 10 as expected

Not done: an unbounded proof of the premises of 96, and any run of the sign-off command, whose
mutant figures (30 of 30 and 18 of 20, run 18) still count both mutants as survivors. CI is
unchanged, because the target takes about seven minutes.
