Late change's route: the held-net route's blind spot (eco-blind) and the new stage
===================================================================================

The late change opens 557 nets beside the soft-output writer. Routed with every
other net held as a special net (``flow/eco_route.py``, the closing ECO's route),
they left 150, 87, 77, 74 and 81 violations after rounds 1 to 5 in release-5,
and sign-off of ``sova_eco`` failed routing (62 markers), DRC (37) and LVS (one
short) on that database. Every two-net violation that the check of round 5
kept lay between a net routed in that round and a held net: corner spacing 48,
end-of-line keep-out 12 of 24, end-of-line spacing 1 of 3; the others lay on a
single routed net.

Probe eco-blind
---------------

``eco/probe_held_nets.py`` reads the database that round 5 wrote
(release-5's ``7_3_route.odb``), keeps the 86 nets of round 5 plain, and runs
the router's checker (``drt::check_drc``) in three 20 um windows: two in the
late change's area and one around a single-net violation elsewhere. One
session a mode:

::

    openroad -python -exit eco/probe_held_nets.py 7_3_route.odb 7_3_route.2.3.4.5.nets MODE OUT \
        286.8,47.84 287.0,51.6 265.75,151.6

.. list-table::
   :header-rows: 1

   * - mode
     - window (286.8, 47.84)
     - window (287.0, 51.6)
     - window (265.75, 151.6)
   * - plain: every net with its own wire, as the database holds it
     - 44
     - 63
     - 31
   * - held: the other nets as special wires, as the route held them
     - 1
     - 6
     - 5
   * - held, special wires of shape type STRIPE
     - 26
     - 33
     - 5

The checker that the router uses sees almost none of the violations against
a held net's shapes, and a different shape type shows only part of them. A
fourth mode, ``held-flat``, writes each held via as its layers' shapes: it
reported 120, 144 and 5 violations, of which 117 and 136 in the first two
windows are not in the plain mode's report (each touches a net of round 5),
and it missed 41 and 55 of the plain mode's there. No form of holding that
was tried made the checker judge these rules as on plain nets, so more
rounds of the held-net route cannot be relied on to converge: each round's
new wires meet held shapes that the router does not see.

The new stage
-------------

``eco/eco_reroute.tcl`` routes every signal net of the patched and repaired
database again, in two sessions: wires, guides and stored access points
removed, then pin access and global route with the frozen flow's layers and
adjustments (``7_3_1_groute.odb``), then detailed route
(``7_3_2_droute.odb``). The placement is untouched, so every frozen cell stays
where the frozen design has it. The frozen flow's closing ECO then runs on the
result: extraction (``7_4_extract.spef``), repair with every unchanged cell
locked (``7_4_1_repair.odb``), and the held-net route of the few nets that the
repair changed (``7_4_route.odb``), which converged for 13 nets in release-5.
The closing guide of the sign-off command gives the same way for an ECO on a
routed block: all wires destroyed and routed again, slack within 7 ps.
