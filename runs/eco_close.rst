Closing ECO on the routed database (eco-1, eco-2)
=================================================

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
