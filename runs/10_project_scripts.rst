Four-state reset and scan shift simulations
===========================================

``make four-state`` simulates the top in Icarus from all-unknown flops. Both resets are held for
their minimum lengths (16 ``clk_core`` and 4 ``hclk`` cycles) with the clocks running, released in
either order, and followed by 600 idle ``clk_core`` cycles. Icarus 13 does not read the RTL's
packed-array parameters and some of its array indexing, so the script has Yosys write the RTL as
plain Verilog first, with the memory and clock-gate models kept as black boxes. An unknown mux
select then gives an unknown output where the RTL's ``if`` would take a branch, so the check is
stricter than an RTL simulation, but it is not the RTL itself.

.. code-block:: text

   four_state_reset: FOURSTATE PASS order core_first, 600 clk_core cycles after both resets,
   ms_ready first high 65 cycles after the core reset
   four_state_reset: PASS, no control output unknown in either release order

With the reset of the sequencer's frame phase removed (``tests/cases/fourstate_phase_reset``) the
same run fails with ``ms_ready is x`` from cycle 28 and 589 unknown samples. That case is part of
``make test``.

``make scan-shift`` writes the netlist of the repaired placed database of run 08 and shifts every
chain with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns, using the kit's cell models
with a 10 ps flop delay. A flush of zeros gives each chain's polarity, a single one its length, and
random bits are then checked at ``scan_out``. The chains were 979 978 979 978 979 979 978 979 978
979 979 978 979 978 979 and 150 flops, 14,829 in all, which equals the netlist's scan flops, with no
wrong bit. A netlist with the input of one ``scan_out`` buffer cut (``make scan-shift-broken``)
fails on chain 3 only. Each run takes about 17 minutes on one thread, so neither is in CI. The
simulation is zero-delay apart from the flops and says nothing about shift timing.
