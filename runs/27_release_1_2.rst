Run 27: release 1.2, the response ECO from a clean checkout
==========================================================

We cloned the project into a fresh folder with ``build`` linked to an empty folder, and
``make finish`` at commit e761471 rebuilt the frozen layout from nothing in 1 h 53 min (14:31 to
16:25). Every database from synthesis to ``6_final.odb`` and the final netlist has the same MD5 sum
as run 22's, so release 1.1 still builds. The checkout was then brought to commit d7be3a5, clean,
and ``make -k -j 4 signoff ECO_SIGNOFF_ARGS=--record`` ran from 16:51 to 17:49 on that build folder.
The frozen stages were up to date by their content stamps, so the run built the ECO's synthesis,
layout and final views and ran both sign-off configurations and every project check on both
layouts. While the ECO's routing ran, the checkout was moved to commit 724fe04, which changes only
``eco/response_restore.tcl``, and that step ran with the new script. Every file that the run read
is that of 724fe04.

.. code-block:: text

   SIGNOFF PASS che: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        6 of 7 items passed, 0 s
   SIGNOFF FAIL che_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: chain lengths 979 979 978 979 979 979 979 978 979 979 979 979 978 979 979 147
   scan_shift: PASS, 16 chains shifted
   clock_slew: PASS 6 sessions (extracted parasitics)
   check_cells: passed
   check_no_256x128: 224 netlists, layouts, views and databases read, 0 name the withdrawn macro
   four_state_reset: FOURSTATE PASS order host_first, 600 clk_core cycles after both resets
   four_state_reset: FOURSTATE PASS order core_first, 600 clk_core cycles after both resets

The scan, clock slew, cell and four-state lines above passed on both layouts, and the ECO's
four-state bad case failed as it must. make ended with ``eco-signoff-run`` failing, because of
``goals``: ``nets_rerouted: 13 (at most 12)``. The ECO's restore step reported
``eco: 67 nets that the router changed given their frozen wiring back`` and
``eco: 1 nets keep the router's wiring: net13406`` (``runs/26_response_eco.rst``). ``--record`` wrote
the ECO's figures to ``runs/signoff.csv``, so its ``record`` check had nothing to compare with in
this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``che``)
     - release 1.2 (``che_eco``)
   * - worst setup, func SS / TT / FF (ps)
     - +10.0 / +126.3 / +173.9
     - +10.0 / +126.3 / +173.9
   * - worst setup, shift SS (ps)
     - +532.8
     - +532.8
   * - worst hold, FF / SS / TT (ps), both modes
     - +1.0 / +3.3 / +2.7
     - +1.0 / +3.0 / +2.7
   * - placed cells
     - 100,497
     - 100,501
   * - synthesized cells (logic)
     - 99,615 (91,360)
     - 99,323 (91,070)
   * - wire, vias
     - 561,131 um, 1,023,652
     - 561,135 um, 1,023,709
   * - power at TT, IR drop VSS
     - 76.90 mW, 2.23%
     - 76.90 mW, 2.23%
   * - lines, branches covered
     - 99.5%, 99.0%
     - 99.4%, 98.7%
   * - mutants, control mutants
     - 100%, 90%
     - 100%, 90%
   * - cells added, removed, resized, moved; nets routed again
     - (frozen)
     - 6, 2, 0, 0; 13

Synthesis of the patched RTL maps 292 fewer cells than that of the frozen RTL. That netlist serves
the ECO's comparisons only: the layout keeps the frozen netlist's gates, with the next-state gates'
input on the pin tied high.

``make eco-report`` read the two sign-off runs' parasitics. At SS the response flops' paths are:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1
     - release 1.2
   * - clock to ``hreadyout``, setup slack against the 1.0 ns budget (ps)
     - +1,277.0
     - +1,268.1
   * - clock to ``hreadyout``, hold slack (ps)
     - +112.6
     - +117.8
   * - ``hresetn`` to ``SETN`` / ``RESETN``, against the 941.18 ps bound (ps)
     - none
     - 45.7 / 45.8 (slack +904.5 / +915.8)
   * - ``hresetn`` to ``hreadyout`` / ``hresp``, preset and clear arcs enabled (ps)
     - none (taken at the edge)
     - 192.1 / 193.2 (slack +1,337.8 / +1,336.7); FF 99.5 / 102.6

Release checks
--------------

``signoff run signoff/che_eco.toml --release`` ran on this build from 18:02 to 18:40, beside
``make handoff``:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   FAIL  goals        6 of 7 items passed, 0 s
   SIGNOFF FAIL che_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The release check fails on the same goal, and its ``record`` check held every other figure to the
rows that run 27 recorded. ``make handoff`` (18:02 to 18:28) built every view of the ECO's layout:
the GDS, LEF, netlists, SPEF and SDC of three corners, and the ``_max`` and ``_min`` models of both
modes at SS, TT and FF. ``scripts/check_views`` passed on them:

.. code-block:: text

   check_views: func SS: hresetn is bounded, not clocked; 865.8 ps are left outside the block
   check_views: che_func_SS_min.lib: transition worst pessimism +1.04 ps (dec_data[144] rise at 15 fF)
   check_views: PASS
   check_no_256x128: 19 netlists, layouts, views and databases read, 0 name the withdrawn macro

The views record the ECO sign-off run's verdict (``verdict FAIL of build/signoff/che_eco/report.json``
in ``judged.txt``). The models carry no arc from ``hresetn`` to ``hreadyout`` and ``hresp``; the
integration notes give that path's figures (Resets).

What failed or was not checked
------------------------------

- ``goals``: 13 nets routed again against the plan's 12 (``signoff/pending``).
- The path from ``hresetn`` through the flops' set and clear to the outputs is not in the sign-off
  timing, which leaves preset and clear arcs out. ``make eco-report`` is the only timing of it.
- The checkout moved from d7be3a5 to 724fe04 during the run, as above.
- No gate-level simulation with delays of a bus reset was run.

CI
--

``.ci/run`` on a clean clone of commit 10b5db7 with an empty ``HOME`` passed 7 of 7 in 32 min 6 s:
model 1 s, unit 75 s, bench 392 s, place 1,255 s, early 143 s, test 58 s, and the ECO's checks
(lock, design and bench of ``signoff/che_eco.toml``, the four-state run and its bad case, and the
patched bench on the frozen RTL) 1,925 s beside the others. The commits after 10b5db7 change only
documents and run records.
