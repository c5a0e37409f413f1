First synthesis of the full RTL
===============================

The first complete RTL (18 files in ``design.json``) was synthesized flat at the slow corner with
an empty adder map, ``SYNTH_ARGS = -noabc``, ABC's speed script at 941.18 ps, ``DFFHQx4`` barred
and ``ASAP7_USE_VT = LVT RVT SLVT``. It mapped in 4.5 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (10 macros included)
     - 108,545
   * - standard-cell area
     - 13,450 um2
   * - flops (all ``DFFHQNx1``, LVT)
     - 13,212
   * - SLVT cells
     - 14,983 (13.8%)
   * - clock gates
     - 9

This is about twice the plan's estimate of 51,000 cells, and the outline follows it: at 52% the
core is about 42,700 um2 and the die 301.86 x 150.93 um, against the 215 x 107.5 um of the plan. The
macro row of 207.2 um then fits with 40 um to spare on each side.

The count by unit comes from a second, hierarchical synthesis (``make cell-count``, with
``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0``) of the RTL of a few minutes later.
Hierarchy stops optimization across units, so its total (120,663 cells) is above the flat one.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``che_sequencer`` (with row plans and streams)
     - 26,003
     - 3,119
   * - ``che_coef_gen`` with two ``che_recip`` and their ``che_div_step``
     - 40,671
     - 5,018
   * - ``che_reestimator`` with its ``che_div_step``
     - 19,727
     - 2,382
   * - ``che_egress``
     - 15,672
     - 2,010
   * - ``che_lane`` (two)
     - 13,579
     - 1,731
   * - ``che_slicer`` (two)
     - 914
     - 121
   * - ``che_sample_mem`` (mux and row registers)
     - 1,863
     - 257
   * - ``che_regbank``, ``che_config_cdc``, synchronizers
     - 2,174
     - 268

Yosys prints areas above 1,000 um2 with three digits, so the unit areas are rounded. Later runs
synthesize newer RTL and their counts are in ``runs.csv``.
