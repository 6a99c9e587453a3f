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

Run release-6
-------------

The release clone of release-5 (frozen design unchanged, its database and
stamps kept), brought to commit c91e2eb and then 5ab2203 by git pull;
``make eco-gds THREADS=8 ROUTE_THREADS=12`` reran the late change from the
route on, since nothing before it had changed in content.

First signal route of the patched and repaired database (c91e2eb):

- global route: the wires of 90,239 nets and 17 stored access points
  removed, 90,792 nets routed globally with no overflow on any layer
  (M2 22.9%, M3 19.1% of capacity), 661,647 um estimated; about five
  minutes with pin access.
- detailed route: violations after iterations 0 to 7: 23,750, 2,838,
  2,054, 83, 12, 11, 11 and 0; 36 min 25 s on 12 threads, 33.7 GB peak.
- closing repair on its extraction: before, setup +11.7 ps at SS and hold
  -0.5 ps at FF (``u_packet.set_buffer[8]`` scan input); 4 buffers on 3
  nets for slew (``wire7704/A`` at 371 ps against 320), one net's loads
  split, one cell swapped to a faster threshold for setup, one hold
  buffer; 12 nets changed.
- the frozen flow's route of those nets with every other net held: 16
  nets in round 1, then 6, 6, 11, 13 and 13 violations after rounds 1 to
  5, each between a net of the round and a held net. The run was stopped
  there.

The closing repair's nets are now routed by a second signal route of the
whole database, and the repair before it keeps 4 ps of hold at FF
(``ECO_LATE_HOLD_MARGIN``), since that route moves wires: the first one
moved the worst hold at FF from +1.1 ps, the estimate of the repair
before it, to -0.5 ps. With the margin (commit 5ab2203) the closing
repair read the same figures before it, and made 4 slew buffers, one
load split, one threshold swap and 3 hold buffers (worst hold +4.1 ps
after it, ``u_fitter/coeffs[182]`` scan input); 16 nets changed.

Second signal route (commit 5ab2203): the wires of 90,784 nets and 13,067
stored access points removed, no overflow on any layer (661,637 um
estimated); detailed route violations after iterations 0 to 6: 23,527,
2,974, 1,735, 54, 1, 1 and 0, 29 min 16 s on 12 threads, 33.9 GB peak.
Fill and GDS followed. ``make signoff`` then ran both levels on this
database; its result is in the release record.
