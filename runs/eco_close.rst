Closing ECO on the routed database (eco-1 to eco-5)
===================================================

``flow/eco_close.tcl`` (``make eco``) starts from the routed database of
signoff-2 (``6_2_droute.odb``), extracts it with the platform's RC rules
(one set for both corners, written to SPEF and read back), repairs, and
writes ``6_3_eco.odb``, which fill and GDS then take. Settings:
``ECO_SETUP_MARGIN = 10`` and ``ECO_HOLD_MARGIN = 10`` ps,
``ECO_SLEW_MARGIN = 10`` %.

Repair (the same in both runs)
------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction before the edits
     - setup -19.1 ps at SS, hold -8.8 ps at FF (sign-off: -19.1 and
       -7.0 ps)
   * - registers on a branch net of the tree
     - 1: ``u_capture.g_macro[0].u_sram.address_q[3]`` on
       ``clknet_5_14_0_clk_regs``, now clocked through ``clkbuf_eco_0``
   * - ``repair_design``
     - 8 buffers on 5 nets with slew violations
   * - ``repair_timing -setup``
     - 4 cells resized, 2 pin swaps; +11.0 ps on the extraction with the
       new cells estimated
   * - ``repair_timing -hold``
     - 418 hold buffers for 436 endpoints under the 10 ps margin; +10.0 ps
   * - legalization
     - every unchanged cell locked; 848 nets changed pins or positions

Routing
-------

eco-1 kept the wires of unchanged nets and called ``global_route
-start_incremental`` before the edits and ``-end_incremental`` after
them, with the wires of the 848 changed nets destroyed. In a session that
had not routed, the global router gave guides for every net: track
assignment ran over all 600,000 wires, and the first detailed-routing
iteration reported broken connectivity on 2,762 nets
(``checkConnectivity break``) and ended in a segmentation fault. No
database was written.

eco-2 destroys every signal wire after the edits and routes again:
``pin_access``, ``global_route`` with the flow's layer adjustments, and
``detailed_route`` with at most 12 iterations. Violations after each
iteration: 23,562, 2,715, 1,741, 62, 4, 4, 1, 0; 29 min 39 s on 14
threads, 37.4 GB peak. The whole stage took 39 minutes.

On the new extraction the stage ends with setup -12.8 ps at SS (TNS
-57.5 ps; the worst path ``u_acs/decision_error[5]`` to
``u_branch/error[360]``, the trellis loop of design review R1), hold
+1.2 ps at FF and +20.0 ps at SS, 87,870 cells. The new route moved the
trellis paths by more than the 10 ps setup margin, so rerouting the
whole design undid part of the setup repair. The sign-off figures of
this database are in runs/signoff_third.rst.

Causes of eco-1 and eco-2, and the incremental route (eco-3 to eco-5)
---------------------------------------------------------------------

The ECO notes of the sign-off command's closing guide describe an
incremental round: remove fill, ``global_route -start_incremental``,
edits with unchanged cells locked, wires destroyed only on changed nets,
``-end_incremental``, ``detailed_route``, fill. Three runs on the
signoff-2 database found why that round failed here, and the stage was
rebuilt from what they showed.

.. list-table::
   :header-rows: 1

   * - run
     - what it tried
     - the tool's own lines and figures
     - cause
   * - eco-4
     - the routed database read in a fresh session, no extraction, no
       edit, ``detailed_route`` alone
     - track assignment over 756,492 guides; the first iteration at
       25 GB and 20% when it was stopped
     - the database keeps the global router's guides (``dbGuide``) of
       89,569 of its 89,575 nets, written by the global-route stage. The
       detailed router routes every net that has guides, over the wires
       that are already there. In eco-1 this is what broke the kept
       wires' connectivity (``checkConnectivity``) before the crash.
   * - eco-3
     - the guides of every unchanged net cleared, the changed nets
       routed, in the session of the edits
     - track assignment on the changed nets only, then 972,937
       violations at 30% of iteration 0, 36 GB, stopped
     - without guides the kept wires are not taken as routed: the
       router sees every kept shape as a foreign obstacle to the nets
       that it rebuilds around them
   * - eco-5
     - every routed net held as a special net (its wire's shapes copied
       to a special wire), guides cleared, only the open nets routed in
       a session of its own (``flow/eco_route.py``)
     - 40 hold buffers: 68 nets routed, 0 violations, 100 to 130 s,
       1.8 GB
     - two faults were found and fixed on the way. The router deletes
       the wires of special nets when it writes its result (89,545 open
       nets in LVS), so each held wire is detached from its net and
       attached again after the route. Access points stored by the
       earlier route stand on pins that the new run did not analyse,
       and the write-back stopped with ``DRT-0300 Preferred access point
       is not found`` and wrote no wire (64 opens in LVS), so the stage
       destroys the stored access points first.

eco-2 routed every net again in the session that had read the extracted
parasitics and made the repair. The router reported 0 violations, and
sign-off found 43,015 routing markers, 45,695 DRC markers (V1.M2.EN.2)
and 18 LVS misses (run signoff-3). Its cause was not determined: the
database was lost before it could be read again. The new stage does not
take that path: extraction runs in a session of its own that writes no
database (``flow/extract.tcl``), the repair session writes its database
with only the changed nets' wires destroyed (``flow/eco_close.tcl``), and
the route runs in a third session on that database. The placement,
routing, DRC and LVS check of the eco-5 test database was started, and
its result was lost with the machine; the first sign-off of a database
routed this way is the release run.

The stage now runs in ``make gds`` by default (``CLOSING_ECO = 1``):
``6_3_eco.before.spef`` (extraction), ``6_3_1_eco.odb`` (repair) and
``6_3_eco.odb`` (route).
