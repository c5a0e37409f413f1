Run 25: release 1.1 rebuilt from a clean checkout
=================================================

Release 1.1 took the layout of run 22 as it stood (``runs/24_release_1_1.rst``). To show that the
release commit still builds that layout, we ran ``make -k -j 4 signoff`` on a fresh clone of commit
939dfde, with ``build`` linked to an empty folder, an empty ``HOME`` and no ``--record``. It took
1 h 58 min, and make exited 0:

.. code-block:: text

   SIGNOFF PASS che: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   scan_shift: SCAN PASS 16 chains
   four_state_reset: FOURSTATE PASS order host_first, 600 clk_core cycles after both resets
   four_state_reset: FOURSTATE PASS order core_first, 600 clk_core cycles after both resets
   clock_slew: PASS 6 sessions (extracted parasitics)
   check_cells: passed
   check_no_256x128: 59 netlists, layouts, views and databases read, 0 name the withdrawn macro

The ``lock`` check was not applicable, because the clone had no locked limits beside it; the
release check of run 24 passed it. Every database from synthesis to ``6_final.odb``, the ECO's edit
list and the final netlist have the same MD5 sum as those of run 22. The GDS files differ only in
their dates: ``strmcmp`` finds the two layouts equal.

.. list-table::
   :header-rows: 1

   * - File
     - Run 22 and run 25
   * - ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_6_place_repaired.odb``
     - equal
   * - ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``5_4_eco.odb``, ``5_4_eco_edits.txt``
     - equal
   * - ``6_final.odb``, ``6_final.v``
     - equal
   * - ``6_final.gds``
     - equal by ``strmcmp``; 1,218 bytes of dates differ

``make handoff`` then ran in the same clone, pulled to commit eb1f927 (the hand-off scripts read
their libraries through ``flow/signoff_libraries.tcl`` there, with nothing else changed), on the
parasitics of this run's sign-off. It took 21 min 18 s at six jobs, ``scripts/check_views`` passed
with the same figures as the release's views, and the twelve models, the LEF and both netlists
are the same bytes as the views of release 1.1.

CI
--

``.ci/run`` on a clean clone of commit d4da8ff with an empty ``HOME`` passed 6 of 6 in 32 min 4 s
(model 1 s, unit 72 s, bench 426 s, place 1,213 s, early 143 s, test 68 s). The commit after it
changes only this record.
