Sign-off from a clean checkout
==============================

Runs 17 and 18 built the flow stage by stage in a kept build folder, deleting each stage's results
before it ran again. One ``make signoff`` on a fresh clone with an empty build folder had not been
run. Run 22 is that run. It reproduces run 18 exactly.

First attempt
-------------

``make -k -j 4 signoff`` on a fresh clone of commit fcc3b5b stopped after synthesis:

.. code-block:: text

   make[1]: *** No rule to make target '.../base/2_1_floorplan.sdc', needed by '.../base/2_floorplan.sdc'.
   make: *** [Makefile:65: .../base/3_3_place_gp.odb] Error 2

The flow's Makefile lists ``2_1_floorplan.sdc`` as the source of its copy ``2_floorplan.sdc`` but
has no rule for it, because the floorplan step writes it on the side. A serial make reaches the
copy only after the floorplan step, through ``2_floorplan.odb``. Our ``make -j 4`` passed its job
slots down to the flow's make, which then looked at the copy first. The same job slots would also
have let paired flow goals, such as ``do-3_4_place_resized do-3_5_place_dp``, run side by side.
CI never saw this because it calls ``make place`` serially, and runs 17 and 18 started from a
folder that already held the floorplan.

Fix: the flow's own make is called with ``-j 1`` (commit 3c9ba4e). The flow steps are serial
anyway, and each uses its thread count inside OpenROAD, so nothing is lost.

Run 22
------

``make -k -j 4 signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 3c9ba4e, with
``build`` linked to an empty folder, on a machine with no other large job, ended with exit 0 after
2 h 31 min, at a peak of 37.8 GB (detailed routing):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 601 s
   PASS  ir           2 of 2 items passed, 1430 s
   PASS  routing      6 of 6 items passed, 1780 s
   PASS  drc          3 of 3 items passed, 1945 s
   SIGNOFF PASS che: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: PASS, 16 chains shifted
   clock_slew: PASS 6 sessions (extracted parasitics)
   four_state_reset: PASS, no control output unknown in either release order
   check_cells: passed
   check_no_256x128: 58 netlists, layouts, views and databases read, 0 name the withdrawn macro

.. list-table:: Stage times of run 22
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 4 min 18 s
   * - floorplan, grid, I/O placement
     - 1 min 56 s
   * - global placement
     - 12 min 5 s
   * - resizing, legalization, setup repair
     - 3 min 41 s
   * - clock tree with its repair
     - 6 min 5 s
   * - global routing with its repair
     - 9 min 41 s
   * - detailed routing (12 threads)
     - 47 min 41 s
   * - fill, ECO analysis, insertion, routing, check
     - 22 min 38 s
   * - final report, GDS
     - 7 min 57 s
   * - sign-off command and own checks
     - about 35 min

The databases of placement (``3_3_place_gp``, ``3_6_place_repaired``), clock tree (``4_cts``),
global routing (``5_1_grt``), detailed routing (``5_route``) and the final layout (``6_final.odb``)
have the same MD5 sums as those of run 18, and so does the ECO's edit list. Of the 109 figures in
the sign-off report, 108 are equal to run 18's. The other is the RTL simulation's run time
(1.588 s against 1.55 s). The GDS differs in its bytes only, since the stream writes a date.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 22
   * - worst setup, SS, func
     - +10.0 ps
     - +10.0 ps
   * - worst hold, FF
     - +1.0 ps
     - +1.0 ps
   * - IR drop VDD, VSS
     - 1.47%, 2.23%
     - 1.47%, 2.23%
   * - DRC violations
     - 0
     - 0
   * - placed cells, hold buffers
     - 100,497, 3,114
     - 100,497, 3,114
   * - power at TT
     - 76.9 mW
     - 76.9 mW

``make worst-paths`` on run 22's sign-off output prints the same tables as on run 18's, so the
ten worst setup endpoints at SS and hold endpoints at FF are those listed in
``runs/17_closure.rst``.

The run confirms that the committed files rebuild the signed-off layout at the pinned thread
counts (8 for the flow, 12 for detailed routing). It was not repeated at other counts.

Hand-off views
--------------

``make handoff`` in the same build folder took 6 min 23 s at four jobs, beside a CI run on the
machine. ``scripts/check_views`` passed with the figures of release 1.0 (708 ports, 1,992 arcs at
SS, models optimistic by up to 66.8 ps at SS against sign-off), and ``scripts/check_no_256x128``
read the ten views. The three Liberty models and the LEF are the same files as those of release
1.0 (``runs/19_release_1_0.rst``).

CI
--

``.ci/run`` on a clean clone of commit 7a61b06, with an empty HOME, passed 6 of 6 in 30 min 37 s
(model 2 s, unit 79 s, bench 453 s, place 1,108 s, early 122 s, test 73 s), beside ``make
handoff``. The commits after it change only this record and the README.
