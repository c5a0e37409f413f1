Functional ECO of release 1.2
=============================

Release 1.2 makes the AHB-Lite response idle from the fall of ``hresetn`` (interface
specification, Resets). In release 1.1 the two response flops of the register bank took the pin at
the ``hclk`` edge, so ``hreadyout`` and ``hresp`` kept their value for up to one ``hclk`` period
after the fall. The change is made as a functional ECO on the routed database of release 1.1, which
stays frozen: its RTL, constraints and scripts are unchanged, and make still rebuilds it.

Sources
-------

The changes are patches in ``eco/``, which make applies to a copy of ``rtl/``, ``tb/`` and
``constraints/`` under ``build/eco/src`` (``make eco-sources``).

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``eco/che_regbank.patch``
     - the two response flops are set and cleared asynchronously by ``hresetn``, and their next
       state is computed in its own block with the same cases as before; the pin no longer enters
       their next state
   * - ``eco/che_tb.patch``
     - the bench checks the response at the pins after each fall of ``hresetn`` at several phases
       of ``hclk`` and in mid-traffic
   * - ``eco/che_sdc.patch``
     - in mode ``func``, ``hresetn`` keeps its bound of one ``clk_core`` period to every register,
       and its path through the response flops to ``hreadyout`` and ``hresp`` is timed as an AHB
       output instead

The patched RTL goes through the flow's synthesis in the variant ``eco`` (``make eco-synth``). Its
netlist is what the ECO's sign-off configuration compares the final netlist with, and it names the
new flops. Synthesis of the patched RTL maps each response flop to ``DFFASRHQNx1_ASAP7_75t_L``, with
the pin on ``SETN`` (``hreadyout``) or ``RESETN`` (``hresp``) and the other pin tied high.

Plan
----

The frozen netlist computes each flop's next state in one last gate that also takes the pin (an
OAI21 for ``hreadyout``, an OA211 for ``hresp``). Tying that input high leaves exactly the next
state of the patched RTL, so no other gate of the frozen netlist changes. ``DFFASRHQNx1`` has no
scan input, so a mux ahead of each new flop keeps it on its chain, selected by the same scan enable
net, and every chain keeps its length.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - what
   * - removed
     - 2
     - ``u_regbank.hreadyout$_SDFFE_PN1P_`` and ``u_regbank.hresp$_SDFFE_PN0P_`` (SDFHx1)
   * - added
     - 6
     - ``u_regbank.hreadyout$_DFFE_PN1P_`` and ``u_regbank.hresp$_DFFE_PN0P_`` (DFFASRHQNx1), one
       AO22x1 scan mux for each, one INVx1 for the inverted scan enable and one TIEHIx1
   * - resized or moved
     - 0
     -

Twelve nets lose their wires and are routed again: the clock leaf net of the two flops, their two
outputs (the output of ``hresp`` is also the chain input of ``hreadyout``), the chain input of
``hresp``, the two next-state nets, the scan enable net, the output of the ``hresetn`` input
buffer, and the four new nets (the two mux outputs, the inverted scan enable and the tie net).
These figures are the goals of ``signoff/che_eco.toml``. The new cells go next to the old flops,
which sit beside the register bank at the west edge, and no other cell moves.

Places
------

The new flop has M2 shapes of its own on each of the six M2 tracks inside its row, which the scan
flop that it replaces has not. Where a frozen M2 wire of another net crosses its site, that net
would have to be routed again, a thirteenth. Release 1.2's first layout (run 27) met this: legalized
one row above the old flop, ``hreadyout``'s new flop stood on the frozen M2 wire of ``net13406``.

``eco/response_places.tcl`` therefore chooses each new cell's place itself, on the frozen database
with the twelve nets' wires removed. A place is a run of free sites in a row, with the cell in the
row's orientation, where no M1 or M2 shape of another net comes within 31 nm along a track (M2's
end-to-end spacing) or 10 nm across it (less than a track's spacing) of the cell's own M1 and M2
shapes. Each flop takes the nearest such place to its old one, by the distance between lower-left
corners; each scan mux the nearest to its flop; the inverter and the tie cell the nearest to the two
flops. Of the two orders of the flops, the stage takes the one with the smaller summed distance of
the six cells. The router's checker (``drt::check_drc``, in a process of its own) then judges the
new cells where they stand, 2 um round them; a place that it marks is left, and the cells are placed
again, at most eight times.

``make eco-places-bad`` runs the same step with the other nets' shapes left out of the choice, and
must see the checker mark a place and the step leave it.

Stage
-----

``make eco-layout`` runs ``eco/response.tcl`` on the frozen ``6_final.odb`` through the flow's
``run`` target in the variant ``eco``. It finds the flops, the reset net and the next-state gates
by query, makes the edits, removes the wires of the twelve nets, places the new cells (Places,
above), global-routes the twelve nets incrementally, routes them in detail in rounds (below), and
writes the routed database.

Routing rounds
--------------

The twelve nets are routed in rounds, each an OpenROAD process of its own
(``eco/response_route.tcl``) that reads the placed database. In a round, every other routed net is
held (``eco/response_hold.tcl``): it is made special, with its frozen shapes as special wires and
its cell pins taken off it, so that the router sees fixed shapes that it may neither move nor rip
up, and routes the twelve nets round them. The step checks that each net's special wires have
exactly its wire's shapes. After routing, each held net is plain again, with its pins and its
wiring from the frozen database. Without this, the router's repair passes rerouted 60 to 70 other
nets (run 26, and the first attempt of run 28): at markers that its own checker finds at its tiles'
edges in the unchanged wiring, and next to the new wiring, where the twelve nets then took tracks
that those neighbours' frozen wiring needs.

Three things of the router shaped this:

- It keeps the design that it first reads for the rest of the session, so a check with its checker
  before the nets are held would make it route from the unheld design. The places check
  (``eco/response_places_check.tcl``) and every round therefore run in processes of their own.
- Its last step cannot write access points for the pins of a special net: it stops on a port of
  one (DRT-0300), and crashes in ``dbITerm::setAccessPoint`` on a cell pin of one. The 675 port
  nets are therefore not held, and the held nets' cell pins leave them while the router runs.
  The held nets also lose their global-routing guides, which the router would stop on (DRT-0218)
  and which no later step reads.
- It does not price some rules against held wiring, M2's corner spacing among them. After each
  round the router's checker judges the box of the twelve nets' pins, 2 um round it, in the round's
  database with every net plain again. A marker that names a stage net together with another net
  or a cell is a conflict, and each such other net stays plain in the next round, so that the
  router prices it; at most four rounds.

``eco/response_restore.tcl`` then compares every other net's wiring with the frozen database and
gives the frozen wiring back to any that differs (the port nets, and a neighbour left plain that a
repair step rerouted), checks the window of 15 um round the new cells with the router's checker,
places the fillers again and connects the supplies. ``eco/response_sdc.tcl``
writes the flow's constraints for the result, and the flow's final report and GDS steps write the
database, netlist, SPEF and GDS of the variant ``eco`` (``make eco-finish``). The stage reads no
parasitics, because no edit depends on timing. ``make eco-report`` times the response paths before
and after with the parasitics of the two sign-off runs.

Timing
------

The path from the ``hresetn`` pin through a flop's asynchronous set or clear to its output is
constrained in mode ``func`` as an AHB output launched at the ``hclk`` edge at which the pin is
taken to arrive. Its bound is one ``hclk`` period less the 1.0 ns output budget and the 75 ps setup
uncertainty, measured from the port reference register's clock arrival, as for every AHB output:
1,529.9 ps from the pin at SS, about 30 ps looser than the specification's 1.5 ns, because the
reference register's clock arrives about 105 ps after the ideal edge.

OpenSTA leaves the arcs from a flop's set and clear pins to its output out by default
(``sta_preset_clear_arcs_enabled``), and the sign-off timing does so too, so the sign-off command
does not time this path. ``make eco-report`` times it with those arcs enabled, on the sign-off
run's parasitics and libraries. In run 28 the pin reaches ``hreadyout`` in 196.1 ps and ``hresp`` in
193.8 ps at SS (slack +1,333.9 ps), and in 101.6 and 103.0 ps at FF, well inside the 1.5 ns of the
specification (run 27, with the flop of ``hreadyout`` legalized one row above the old flop: 192.1 and
193.2 ps at SS).

The recovery check of the two flops falls under the pin's bound of one ``clk_core`` period to
every register, which the sign-off command does time: at SS the pin reaches ``SETN`` and ``RESETN``
in 47.0 ps each, against 949.8 and 961.8 ps (run 28; slack +902.9 and +914.8 ps). Their removal check is left out with the pin's
other hold checks, because the proof ``reset_release_async`` shows that the flops hold 1 and OKAY
whichever value they take at the release edge.
