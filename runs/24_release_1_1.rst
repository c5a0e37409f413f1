Release 1.1
===========

Release 1.1 of ``che`` is the layout of run 22 (``runs/22_clean_checkout.rst``), rebuilt there from
a clean checkout of commit 3c9ba4e, with two changes to its timing hand-off: timing models that
bound the sign-off timing in both modes, and mode ``shift`` timed with ``scan_en`` free (run 23).
Shift passed with ``scan_en`` timed, so the layout did not change. Since commit 3c9ba4e,
``git diff`` over ``rtl/``, ``flow/``, ``constraints/``, ``tb/``, ``design.json`` and the
``Makefile`` shows only the shift SDC, which the flow's stages do not read, the hand-off scripts
(``flow/handoff.mk``, ``flow/views.tcl``, ``flow/bound_models.py``) and the ``make proofs`` target.
An unchanged layout needs no new ``make signoff``, so the release is ``make handoff`` and
``signoff run --release`` on the layout of run 22.

Timing models
-------------

The models of release 1.0 came from ``write_timing_model``, which sets the derates aside, reads a
clock-to-output table at the outside load alone and gives one clock-to-output arc. We now write
each arc from the block's own sign-off timing. ``scripts/port_timing.tcl`` reads it in OpenSTA from
the delivered netlist, the SPEF and the mode's SDC, one corner to a session, with the derates,
the sign-off drivers and no clock uncertainty, at the seven table loads and at the midpoint of each
step. ``flow/bound_models.py`` writes the latest figures into ``che_MODE_CORNER_max.lib`` and the
earliest into ``che_MODE_CORNER_min.lib``, in the frame of units, buses and pins that
``write_timing_model`` still gives, and moves the ends of a table step out where the straight line
between them would read optimistic. The integration notes (Timing models) give the choices and
their reasons, and the bound that the check allows.

Three behaviours of OpenSTA shaped the port timing:

- The drive delay of an input's driving cell sits on the step from the port to its first cells,
  not in the port's arrival (the clock port's arrival is 0, its first cells' 11.29 ps late and 7.76
  ps early at SS). Every figure now counts from the first cells.
- ``find_timing_paths -from PORT -to CLOCK`` took about 0.3 s a call, which for every input, edge,
  side and clock would have taken over half an hour a session. One search from all inputs gives
  most capturing clocks, and the slack and arrival at each pin give the figures; only ``scan_en``,
  which has two capturing clocks, is searched clock by clock.
- ``find_timing_paths -unique_paths_to_endpoint`` to an output crashed OpenSTA (signal 11), and so
  did ``get_property`` on a pin arrival before any timing update. The clock-to-output figures are
  read from the arrivals at each output pin, one for each launching clock, with arrivals from an
  input left out. An earliest arrival from ``rst_core_n`` or ``hresetn`` is not propagated at all,
  because sign-off sets their hold false, so the models carry no arc at those two pins. The notes
  give their outside budgets instead.

Hand-off
--------

The views of the release come from ``make handoff SIGNOFF_OUT=build/signoff/release`` on a clean
checkout of commit 939dfde, with an empty ``build/handoff`` and the layout of run 22, after the
release check below, whose parasitics and library copies it reads. It took 21 min 52 s at six jobs,
every session under 1.8 GB. A first ``make handoff`` from the working checkout, on the parasitics of
run 22's own sign-off run, had given the same twelve models, byte for byte; the SPEF files differ
only in their date line.

.. list-table::
   :header-rows: 1

   * - Step
     - Time, each
   * - frame of each model (``write_timing_model``), six sessions
     - 72 to 81 s
   * - port timing, mode ``func``, SS, TT, FF
     - 556, 565, 584 s
   * - port timing, mode ``shift``, SS, TT, FF
     - 1,044, 1,032, 1,081 s
   * - SDC of each mode and corner, six sessions
     - 55 to 60 s
   * - ``flow/bound_models.py``, each pair
     - under 2 s

``scripts/check_views`` passed: 708 ports with the same names and directions in the LEF, both
netlists and the twelve models, the pins in the order of ``flow/che.pins``, and 8,104 arcs of each
``func`` pair and 8,120 of each ``shift`` pair compared with sign-off at 5 and 15 fF.
``scripts/check_no_256x128`` read the 19 views, and none names the withdrawn macro. OpenSTA read
all twelve models; a ``func`` pair read together gives no warning. ``make test-views`` showed the
check failing on each of its four bad cases with its own message:

.. code-block:: text

   check_views: FAIL che.v has 1 ports that the LEF lacks: ms_valid
   check_views: FAIL che_func_SS_max.lib: setup at fc_data[39] rise is -88.28 ps, sign-off gives -85.28 ps, 3.00 ps optimistic
   check_views: FAIL north edge: pin 64 is dec_data[1], che.pins gives dec_data[0]
   check_views: FAIL build/handoff/tests/views_min_missing/che_shift_FF_min.lib does not exist

Before and after
~~~~~~~~~~~~~~~~

Before is the models of release 1.0 (``che_SS.lib`` and the others, mode ``func`` only), each read
as both the ``_max`` and the ``_min`` model by the same check against the same port timing. After
is release 1.1. Optimism is how far a model's figure lies on the chip's favourable side of
sign-off, pessimism how far on the other, in ps, worst over every arc of the class; a negative
figure means that every arc of the class lies on the other side by at least that much.

.. list-table::
   :header-rows: 1

   * - Arc class, mode ``func``
     - Before, optimism SS, TT, FF
     - Before, pessimism SS, TT, FF
     - After, optimism SS, TT, FF
     - After, pessimism SS, TT, FF
   * - input setup
     - 37.85, 26.95, 20.95
     - -11.07, -6.73, -4.24
     - 0.00, 0.00, 0.00
     - 0.00, 0.00, 0.00
   * - input hold
     - 36.40, 31.72, 28.22
     - -8.67, -6.53, -5.17
     - 0.00, 0.00, 0.00
     - 0.00, 0.00, 0.00
   * - insertion delay
     - 34.06, 23.93, 18.23
     - 0.67, -0.36, -0.80
     - 0.00, 0.00, 0.00
     - 0.00, 0.00, 0.00
   * - clock-to-output, latest
     - 74.05, 51.72, 39.98
     - -17.53, -11.95, -9.01
     - 0.00, 0.00, 0.00
     - 0.38, 0.30, 0.14
   * - clock-to-output, earliest
     - 61.28, 44.02, 34.43
     - -0.60, -0.72, 0.62
     - 0.00, 0.00, 0.00
     - 0.62, 0.62, 0.57
   * - transition, latest
     - 112.46, 89.62, 78.61
     - -1.74, -1.55, -1.16
     - 0.00, 0.00, 0.00
     - 0.91, 0.63, 0.30
   * - transition, earliest
     - -1.57, -1.47, -1.10
     - 112.44, 89.61, 78.58
     - 0.00, 0.00, 0.00
     - 1.04, 0.96, 0.97

Mode ``shift`` gives the same after figures. Release 1.0 had no ``shift`` model. The worst
clock-to-output of release 1.0 was at ``rc_data[19]``, whose own net to the pin (12.7 fF) the old
tables left out, and its worst earliest one at ``dec_valid``. The largest departure of a measured
curve from the straight line of a table step was 3.5 ps for clock-to-output and 5.6 ps for a
transition, on the step from 40 to 80 fF at ``rc_data[99]``; the generator moved the ends of the
earliest tables out by it, and no latest table needed it, since those curves bend the other way.

The chip's view
~~~~~~~~~~~~~~~

``make model-top`` reads the ``func`` SS pair around one instance, with a ``BUFx4_ASAP7_75t_R``
driving ``ms_data[0]`` and one loading ``dec_data[5]``, and a propagated clock:

.. code-block:: text

   model_top: no derate          dec_data[5] latest 559.97 ps, earliest 486.22 ps; ms_data[0] setup slack 991.74 ps, hold slack -152.82 ps
   model_top: chip derate        dec_data[5] latest 587.96 ps, earliest 461.91 ps; ms_data[0] setup slack 989.91 ps, hold slack -154.65 ps
   model_top: block left at 1.0  dec_data[5] latest 559.97 ps, earliest 486.22 ps; ms_data[0] setup slack 989.91 ps, hold slack -154.65 ps

OpenSTA took the latest arc from the ``_max`` model and the earliest from the ``_min`` model. The
chip's global 5% derated the block's arcs a second time, and an instance derate of 1.0 took that
off again, while the setup and hold values stayed as the model gives them. The hold miss is that of
the small test netlist, whose input arrives 100 ps after an ideal chip clock edge, against a block
whose registers are clocked about 400 ps after its pin. With an ideal clock OpenSTA subtracted the
clock-tree-path arcs from every arc (47.57 ps for the same output), which the notes warn of.

Release check
-------------

``signoff run signoff/che.toml --release`` on the layout of run 22, from commit b114a6b (the shift
SDC of run 23 and the renewed ``runs/signoff.csv``), took 25 min 55 s at eight jobs:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS che: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 22's except those that the shift SDC moved (run 23): setup +10.0 ps and hold
+1.0 ps, both modes' worst; port skew 47.3 ps; static drop 2.23% (15.6 mV) on the worse rail;
76.9 mW; mutants 100% and 90% of the control draw. CI on a clean clone of commit 939dfde with an
empty ``HOME`` passed 6 of 6 in 26 min 29 s (model 1 s, unit 71 s, bench 406 s, place 938 s,
early 117 s, test 55 s), on a machine shared with this check and the hand-off.

Not checked
-----------

- The port timing that the check compares against is the project's own OpenSTA session with the
  sign-off SDC, SPEF and libraries. It is not read from the sign-off command's reports.
- Setup and hold at an input are held at the sign-off driver's slew only.
- The models were read by OpenSTA alone; no other STA tool was run.
