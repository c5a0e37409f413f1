Run 26: functional ECO of the AHB-Lite response
===============================================

Release 1.2 sets and clears the register bank's two response flops from ``hresetn``, as a
functional ECO on the frozen final database of release 1.1 (``doc/eco.rst``). The RTL, bench and
constraint changes are patches in ``eco/``, and ``eco/response.tcl`` edits the frozen database in
the variant ``eco`` of the flow. The ECO plan gave 6 cells added, 2 removed, none resized and 12
nets routed again, and those figures became the goals of ``signoff/che_eco.toml`` before its first
run.

Synthesis of the patched copy
-----------------------------

``make eco-synth`` maps the patched RTL with the frozen flow's settings. The two flops become
``DFFASRHQNx1_ASAP7_75t_L`` under the names ``u_regbank.hreadyout$_DFFE_PN1P_`` (``SETN`` on
``hresetn``) and ``u_regbank.hresp$_DFFE_PN0P_`` (``RESETN`` on ``hresetn``), each with its other
asynchronous pin on a tie cell. The stage takes these names. Two syntheses of the same copy gave
the same ``1_synth.odb`` (sha1 prefix 7302eb2586d0d7862072).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what failed or was found
     - fix
   * - 1
     - ``eco: unrouted nets remain`` after detailed routing. The global router reported
       ``rerouting 5 nets`` of the 12, because its incremental session started after the edits
       and so saw only the nets that legalization moved.
     - ``global_route -start_incremental`` before the first edit. The second attempt rerouted 10
       nets globally and routed all 12.
   * - 2
     - The layout was complete, but Yosys (``Cannot add cell `\eco_tie_high' because a signal
       with the same name was already created``) and Icarus could not read its netlist, because
       the tie cell and its net had one name.
     - the cell is ``eco_tie``
   * - 3
     - Complete, and ``frozen`` passed 7 of 7 (``placement: frozen.except allows 2 changes``,
       ``clock_tree: frozen.except allows 4 changes``), but ``goals`` failed on
       ``nets_rerouted: 80 (at most 12)``. A comparison of the two DEFs' wiring named the nets:
       the 8 existing nets of the plan, 7 neighbours near the new cells, and 65 nets far from the
       change (37 of them clock-tree nets) in about six places across the die, which the edits do
       not touch. There the router's repair passes treat markers that its own checker finds at its
       tiles' edges in the unchanged wiring (the sign-off routing check leaves such markers out).
     - after routing, each net with no pin within 15 um of the new cells whose wiring differs from
       the frozen database gets the frozen wiring back (``eco/response_restore.tcl``), and the
       first routing step prices violations higher (32 in place of 8)
   * - 4
     - The restore step stopped on ``eco: net htrans[0] has no wire to compare``, an unread input.
     - nets with no wire in either database are skipped, and the stage writes the routed database
       before the restore step, so that the step can be run again on its own
   * - 5
     - ``eco: 62 nets far from the change given their frozen wiring back`` and ``eco: 5
       neighbours rerouted by the router: _046644_ _046645_ clknet_0_hclk net10543 net13406``. The
       router's checker then found 7 markers within 15 um of the new cells, each an end-of-line
       marker naming one net: three on the scan enable net ``net13167`` and four on ``net10675``,
       which neither the router nor the restore step changed. The router had ended its own passes
       with 0 violations.
     - the window check fails only on a marker that names a net given its frozen wiring back,
       since only such a marker can come from the restore; and every net that the router changed
       gets its frozen wiring back, a neighbour of the new cells too, unless its frozen wiring then
       meets the new cells, in which case it takes the router's wiring again
   * - 6 (the release run, run 27)
     - ``eco: 67 nets that the router changed given their frozen wiring back, 5 of them with a pin
       within 15 um of the new cells`` and ``eco: 1 nets keep the router's wiring: net13406``, so
       13 nets are routed again against the plan's 12. The router's checker shows why the
       neighbour cannot keep its frozen wiring: ``Short``, ``srcs: net:net13406
       inst:u_regbank.hreadyout$_DFFE_PN1P_``, three markers on M2 at y 55.49 to 55.51 um. The
       frozen M2 wire of ``net13406`` (the buffered ``hready``) runs across the new flop's own M2
       shapes, which the SDFHx1 that stood there does not have.
     - none in this release; see below
