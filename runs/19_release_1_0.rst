Release 1.0
===========

Release 1.0 of ``che`` is the layout of run 18 (``runs/17_closure.rst``), built from commit
4bd56d8 and signed off there: ``make -k -j 4 signoff SIGNOFF_ARGS=--record`` ended with
``SIGNOFF PASS che: 28 passed`` and the project's own checks passing, in 30 min 29 s including
the final report and GDS. The flow had been built from synthesis in the same build folder, stage
by stage, as that record says; a single ``make signoff`` from an empty build folder was not run
for this release.
Run 22 (``runs/22_clean_checkout.rst``) later ran it on commit 3c9ba4e and rebuilt the same
databases.

Hand-off views
--------------

``make handoff`` on that layout, from an empty ``build/handoff``, at four jobs: 5 min 16 s, every
session under 1.8 GB.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Time
   * - ``che.gds``
     - 126 MB
     - copied
   * - ``che.lef``, ``che.v``, ``che_physical.v``
     - 116 kB, 13 MB, 25 MB
     - 13.3 s in one session
   * - ``che_SS.lib``, ``che_TT.lib``, ``che_FF.lib``
     - 560 kB each
     - 70.4, 80.9, 78.6 s
   * - ``che_func_*.sdc``, ``che_shift_*.sdc`` (SS, TT, FF)
     - 300 kB each
     - 58 to 66 s each
   * - ``che_SS.spef``, ``che_TT.spef``, ``che_FF.spef``
     - 151 MB each
     - copied from the sign-off run
   * - ``che.pins``
     - 4 kB
     - copied

``scripts/check_views`` passed: 708 ports with the same names and directions in the LEF, both
netlists and the three models, and 1,992 arcs at SS and at FF equal to the layout's own timing
without derates. Against the sign-off timing, with its derates, the models are optimistic by up
to 37.2 ps for input setup, 32.1 ps for input hold and 66.8 ps for clock-to-output at SS (21.4,
19.0 and 36.6 ps at FF), inside the check's bounds of 90 ps at SS and 50 ps at FF.
``scripts/check_no_256x128`` read the ten views, and none names the withdrawn macro.

Release check
-------------

``signoff run signoff/che.toml --release`` on the same layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS che: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 49 min, sharing the machine with the hand-off target and a CI run. Its ``record`` check
compared the figures against ``runs/signoff.csv`` of run 18 (22 items).

CI
--

``.ci/run`` on a clean clone of commit d7b1a38 with an empty ``HOME`` passed 6 of 6 in 27 min
(model 1 s, unit 64 s, bench 348 s, place 1,043 s, early 101 s, test 62 s), on a machine shared
with the release check. The commits after it change only documents and run records.
