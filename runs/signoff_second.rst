Whole sign-off from a clean checkout (signoff-2)
================================================

Run signoff-2 is ``make signoff THREADS=8 ROUTE_THREADS=14
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
35f834b, with an empty ``build/`` and an empty HOME. It rebuilt every
stage from synthesis to GDS and then ran the whole sign-off command and
the project's own scripts. Elapsed times from the files' dates:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis
     - 2
   * - floorplan, scan swap, power grid
     - 2
   * - global placement (timing-driven) and scan stitch
     - 17
   * - placement repair and legalization
     - 4
   * - clock tree and repair
     - 7
   * - global route, repair, second global route
     - 7
   * - detailed route (14 threads), to 0 violations
     - 25
   * - fill, DEF, netlist, GDS
     - 1
   * - ``signoff run signoff/sova.toml -j 12 --record``
     - 20
   * - own checks (routed floorplan, clock, SRAM power, scan shift and
       its selftest, four-state)
     - 31

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - cells
   * - placement
     - -3 ps (TNS -0.018 ns)
     -
     - 84,977
   * - clock tree and repair
     - +2.4 ps
     - +4.0 ps
     - 87,357
   * - global route and repair
     - -16.9 ps (TNS -211.5 ps)
     - +3.6 ps
     - 87,443
   * - detailed route
     -
     -
     - violations 25,785, 2,572, 1,720, 22 after iterations 0 to 3,
       then 0 (DRT-0199)

The SRAM clock pins now each have a buffer beside them at the leaves'
level (``flow/cts.tcl``); the buffers sit 4 to 58 um from the leaf
whose parent net feeds them.

Sign-off verdict
----------------

::

    SIGNOFF FAIL sova (not signed off): 21 passed; failed: routing, drc, lvs, record;
    open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

routing, drc and lvs failed only because their pending rows had nothing
left to cover (the route, the deck and the trace were clean), and record
because the run wrote runs/signoff.csv for the first time. ``lock`` was
N/A because the clone stood where no locked copy was to be found. The
open misses:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup func SS
     - -19.1 ps on 13 of 19,977 endpoints, ``u_control.state[1]`` through
       a buffer tree of fanout 108 and 52 to ``u_fitter/acc_sum[199]``
   * - hold func and shift FF
     - -7.0 ps on 9 endpoints, capture SRAM 8's ``write_q`` to ``we_in``
   * - clock slew TT
     - 90.9 ps against 60 on 1 of 8,892 pins,
       ``u_capture.g_macro[0].u_sram.address_q[3]``, a register on a
       branch net of the tree rather than on a leaf
   * - electrical slew
     - 0.3405 ns against 0.32 on 22 pins at SS, in the fitter

Other figures: setup TT +180.2 ps, FF +261.7 ps; hold SS +18.5 ps, TT
+5.2 ps; shift setup +1,740 ps; clock latency 354 ps, skew 63.4 ps, port
skew 37.7 ps; 0 router violations, 0 DRC violations (the deck on 141 of
703 windows); 87,446 placed cells; wire length 521,856 um; power 64.4 mW;
IR drop 1.75% (12.2 mV); lines 99.9%, branches 99.3%, mutants 93.3%.

Own scripts, same run: routed floorplan check pass (final utilization
53.45%, SLVT 0%); clock check pass (registers 337.6 to 406.1 ps at SS,
SRAMs 369.4 to 446.1 ps, kernel store 446.1 ps); SRAM power pass (each
at 3.000 or 2.000 mW); scan shift pass on all eight chains (869 s) and
its selftest pass; four-state pass.

Check of the rewritten pending list (signoff-quick)
---------------------------------------------------

After the closing ECO was left out of the default flow, fill and GDS were
made again from the detailed route in the main build, and ``signoff run
signoff/sova.toml --only lock,slack,clocks,electrical,record -j 12``
read it: the same figures as signoff-2 to the last digit (setup
-19.081 ps, hold -6.999 ps, clock slew 90.859 ps, 22 slew pins at SS),
slack, clocks and electrical OPEN under the new rows, lock and record
PASS (``SIGNOFF PARTIAL``). routing, drc and lvs were not rerun with the
rows removed.
