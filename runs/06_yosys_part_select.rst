The RTL as Yosys reads it
=========================

The sign-off mutant check simulates the RTL after Yosys has read and flattened it
(``read_slang``, ``proc``, ``flatten``, ``opt_reduce -fine``, ``wreduce``). With no mutant on, its
baseline failed every traffic run of the bench, while the same bench passed on the RTL in
Verilator:

.. code-block:: text

   error run: with no mutant on, run test=workload of che_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL at 8249.345 ns: after the workload: EXCLUDED reads 4612, expected 16

Because synthesis in the flow reads the RTL the same way, the netlist would have carried the
fault. We rebuilt the Yosys view of ``che`` with the check's own script, kept the internal names,
and compared the inputs of ``che_reestimator`` between the two simulations. The sample values
agreed, but for positions 1 to 3 of every row the label and the reliability were zero:

.. code-block:: text

   RTL    RE 2 y=2d790fc1 l=f2e r=e m=6 c=1 sc=0 ls=0
   Yosys  RE 2 y=2d790fc1 l=000 r=0 m=6 c=1 sc=0 ls=0

The decision word of a row is built in ``che_sequencer`` by an indexed part-select write with a
variable position (``decision_write_data[16*position +: 16] <= ...``), and the dec beat alike.
After ``wreduce`` only position 0 was written. The same script without ``opt_reduce -fine`` and
``wreduce`` gave a correct netlist, so the fault is in Yosys' handling of that form. Both registers
are now written by a loop of constant part-selects.

.. list-table::
   :header-rows: 1

   * - Yosys view, runs workload, orders, mixed, threshold, config
     - before
     - after
   * - bench result
     - all fail (25, 64, 68, 27, 11 errors)
     - all pass

Other indexed part-selects in the RTL are reads, which were not affected. The check for this form
is the mutant baseline itself, which runs in CI from this landing on.
