Run 28: release 1.2 signed off, the response ECO with twelve nets routed again
===============================================================================

Run 27 left release 1.2 one net over its ECO plan: ``nets_rerouted: 13 (at most 12)``, because the
new ``DFFASRHQNx1`` of ``hreadyout``, legalized at the old flop, stood on the frozen M2 wire of
``net13406`` (``runs/27_release_1_2.rst``). This run changes the ECO stage only (``eco/``): the
frozen design's RTL, scripts and layout stay as they are, and so do the ECO's patches, plan and
goals.

What changed in the stage
-------------------------

``doc/eco.rst`` (Places, Routing rounds) gives the stage as it now is.

- Places (``eco/response_places.tcl``): each new cell goes on free sites where no M1 or M2 shape of
  a net outside the stage comes within 31 nm along a track or 10 nm across it of the cell's own
  shapes, nearest its old flop; the router's checker then judges the six cells where they stand,
  in a process of its own. ``hreadyout``'s flop went to (3.348, 56.430) MX and ``hresp``'s to
  (3.402, 56.970) MX, 1.35 and 0.54 um from the old flops, with 0 markers on the first try.
- Held wiring (``eco/response_hold.tcl``): while the router runs, every other routed net but the
  675 port nets is special, with its frozen shapes as special wires (1,803,549 shapes, each net's
  checked against its wire) and its cell pins taken off it; after routing it is plain again with
  its frozen wiring.
- Rounds (``eco/response_route.tcl``): the twelve nets are routed in a process of their own, and
  the router's checker judges their wiring over the box of their pins (13.5 x 33.3 um); a net that
  it marks against a stage wire stays plain in the next round.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what failed or was found
     - fix
   * - 1 (commit 0402df1, places only, in ``make signoff`` on the clean checkout)
     - routed with 0 violations, but ``eco: 70 nets that the router changed given their frozen
       wiring back`` and ``eco: 2 nets keep the router's wiring: _026419_ _034786_``: the new wiring
       of ``eco_tie_high`` had taken M2 tracks that those two neighbours' frozen wiring needs
       (``Short`` and ``Corner Spacing`` markers at about (4.3, 56.3) um). 14 nets; the run was
       stopped before the sign-off of the ECO.
     - hold every other net while routing
   * - 2 (scratch variant ``ecotest``)
     - same result to the marker: the router's checker had read the design in the places check
       (``DRT-0150`` once), and the router then routed from that design, unheld
     - the places check in a process of its own
   * - 3
     - ``DRT-0218 Guide is not connected to design`` on the held nets
     - held nets lose their guides
   * - 4
     - ``DRT-0300 Preferred access point is not found`` when the router wrote its result
     - port nets are not held
   * - 5
     - crash (signal 11) in ``drt::io::Writer::updateDbAccessPoints``, in
       ``dbITerm::setAccessPoint``
     - the held nets' cell pins leave them while the router runs
   * - 6
     - routed in 79 s with 0 violations, and the restore step changed no held net; but the
       router's checker, with every net plain again, marked two ``Corner Spacing`` conflicts on M2
       between stage wires and held wires (``_008432_`` against ``_046652_``, ``eco_tie_high``
       against ``_034786_``), which the router had not priced against held wiring
     - routing rounds with the checker after each
   * - 7
     - a round with obstructions on the two markers' boxes ended with 1 violation, a ``Short``
       between ``eco_tie_high`` and the obstruction at the next-state gate's pin
     - the marked neighbours stay plain in the next round instead
   * - 8 (commit b38e28e, the release run below)
     - round 1: 2 conflicts; round 2 (2 neighbours plain): 1 conflict (``_008432_`` against
       ``_046630_``); round 3 (3 plain): 0 markers. The restore step gave 7 nets (port nets and
       one neighbour) their frozen wiring back, with no conflict in the window round the new
       cells.
     -

Release run
-----------

A fresh clone of the project with ``build`` linked to an empty folder ran ``make finish`` at commit
021e532 from 19:25 to 21:18 (1 h 52 min). Its databases from synthesis to ``6_final.odb`` and its
final netlist have the MD5 sums of run 27's (and so of run 22's), so release 1.1 still builds. The
checkout was then brought to commit b38e28e, clean, which changes only ``eco/``, ``doc/eco.rst``
and ``signoff/pending`` after 021e532, and ``make -k -j 4 signoff ECO_SIGNOFF_ARGS=--record`` ran
on that build folder from 22:58 to 00:00 (1 h 2 min), exit 0. The frozen stages were up to date by
their content stamps; the run built the ECO's synthesis, layout and final views and ran both
sign-off configurations and every project check on both layouts.

.. code-block:: text

   SIGNOFF PASS che: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 494 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1827 s
   SIGNOFF PASS che_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: PASS, 16 chains shifted
   clock_slew: PASS 6 sessions (extracted parasitics)
   check_cells: passed

The goals line counts the goal groups; its items in ``report.json`` are ``cells_added: 6 (at most
6)``, ``cells_removed: 2 (at most 2)``, ``cells_resized: 0 (at most 0)`` and ``nets_rerouted: 12
(at most 12)``, beside the specification's bench and area goals. ``frozen`` kept ports, pins, pin
order, outline, placement and clock tree (``placement: frozen.except allows 2 changes``,
``clock_tree: frozen.except allows 4 changes``), with 0 cells moved. ``make eco-places-bad`` ran in
the same make and passed: with the other nets' shapes left out, the checker marked seven places of
``hreadyout``'s flop, among them (3.348, 55.35) on ``net13406``'s wire, and the step left them.
``--record`` renewed ``runs/signoff.csv`` for ``che_eco`` (wire length 561,137 um, power 76.8997
mW), so its ``record`` check had nothing to compare with in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``che``)
     - release 1.2, run 27
     - release 1.2, run 28
   * - worst setup, func SS / TT / FF (ps)
     - +10.0 / +126.3 / +173.9
     - +10.0 / +126.3 / +173.9
     - +10.0 / +126.3 / +173.9
   * - worst setup, shift SS (ps)
     - +532.8
     - +532.8
     - +532.8
   * - worst hold, FF / SS / TT (ps), both modes
     - +1.0 / +3.3 / +2.7
     - +1.0 / +3.0 / +2.7
     - +1.0 / +3.3 / +2.7
   * - recovery at the response flops, func SS (ps)
     - none
     - +904.5
     - +902.9
   * - wire, vias
     - 561,131 um, 1,023,652
     - 561,135 um, 1,023,709
     - 561,137 um, 1,023,713
   * - power at TT, IR drop VSS
     - 76.90 mW, 2.23%
     - 76.90 mW, 2.23%
     - 76.90 mW, 2.23%
   * - cells added, removed, resized, moved; nets routed again
     - (frozen)
     - 6, 2, 0, 0; 13
     - 6, 2, 0, 0; 12

``make eco-report`` read the two sign-off runs' parasitics. At SS the response paths are:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1
     - release 1.2, run 28
   * - clock to ``hreadyout``, setup slack against the 1.0 ns budget (ps)
     - +1,277.0
     - +1,265.6
   * - next state of ``hreadyout``, setup slack (ps)
     - +907.7
     - +884.5
   * - ``hresetn`` to ``SETN`` / ``RESETN``, against the 941.18 ps bound (ps)
     - none
     - 47.0 / 47.0 (slack +902.9 / +914.8)
   * - ``hresetn`` to ``hreadyout`` / ``hresp``, preset and clear arcs enabled (ps)
     - none (taken at the edge)
     - 196.1 / 193.8 (slack +1,333.9 / +1,336.2); FF 101.6 / 103.0

The flop of ``hreadyout`` stands 1.35 um further from the old one than in run 27, which costs the
pin-to-output path 4.0 ps at SS.

Release checks
--------------

``signoff run signoff/che_eco.toml --release --out build/signoff/release_eco`` ran on this build
from 00:00 to 00:39, beside ``make handoff``, on the checkout at commit 7205521 (b38e28e and the
recorded ``runs/signoff.csv``, clean):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS che_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` ran on this build from 00:00 to 00:34 and built every view of the ECO's layout:
the GDS, LEF, netlists, SPEF and SDC of three corners, and the ``_max`` and ``_min`` models of both
modes at SS, TT and FF. ``build/handoff/judged.txt`` names ``verdict PASS of
build/signoff/che_eco/report.json``. ``scripts/check_views`` passed on them:

.. code-block:: text

   check_views: func SS: hresetn is bounded, not clocked; 863.9 ps are left outside the block
   check_views: func TT: hresetn is bounded, not clocked; 887.6 ps are left outside the block
   check_views: func FF: hresetn is bounded, not clocked; 901.0 ps are left outside the block
   check_views: che_shift_FF_min.lib: transition worst pessimism +0.97 ps (dec_data[144] rise at 15 fF)
   check_views: PASS
   check_no_256x128: 19 netlists, layouts, views and databases read, 0 name the withdrawn macro

The models carry no arc from ``hresetn`` to ``hreadyout`` and ``hresp``; the integration notes give
that path's figures and the pin's budgets (Resets).

The picture ``runs/che_eco_response.png`` (``make eco-picture``) shows the ECO's final layout from
2.5 to 7.5 um in x and 53 to 58 um in y: cell outlines, and the wiring from M1 to M4. The new cells
stand at x 3.3 to 4.8 um, y 56.2 to 57.5 um.

What failed or was not checked
------------------------------

- The path from ``hresetn`` through the flops' set and clear to the outputs is not in the sign-off
  timing, which leaves preset and clear arcs out. ``make eco-report`` is the only timing of it.
- The restore step's checks were not run on a spoiled input. The places check was
  (``make eco-places-bad``), and the rounds' conflict check fired on this layout's first two
  rounds.
- The held nets come back without their global-routing guides.
- No gate-level simulation with delays of a bus reset was run.

CI
--

``.ci/run`` on a clean clone of commit 953aa14 with an empty ``HOME`` passed 7 of 7 in 44 min 6 s
(00:04 to 00:48, beside the release check and ``make handoff``): model 2 s, unit 125 s, bench
627 s, place 1,657 s, early 162 s, test 72 s, and the ECO's checks 2,645 s beside the others. The
commits after 953aa14 change only documents and run records.
