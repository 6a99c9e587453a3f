Global routing
==============

``flow/global_route.tcl`` routes the repaired clock-tree database on M2 to
M7, repairs slew, setup and hold on the routed estimate, legalizes, and
routes again.

First attempts (groute-1, groute-2)
-----------------------------------

With layer adjustments of 0.3, and 0.5 on M2, the router needed 34 extra
iterations to clear its overflow, and the routed estimate was far worse
than the placement estimate:

::

    [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 14%
    after routing: setup -330.1 ps, hold -164.3 ps
    [INFO RSZ-0034] Found 212 slew violations.
    [INFO RSZ-0038] Inserted 418 buffers in 212 nets.

groute-1 then stopped in legalization (``DPL-0036``), because the new
buffers inside the fenced regions belonged to no group. groute-2 added
them to their regions, but its incremental reroute of the changed nets
ran for more than 35 minutes without a line of output and was stopped.

A scratch route of the same database with only three extra iterations,
congestion allowed, gave a worst setup slack of -82.4 ps, on the branch
unit's look-ahead stage (``u_acs/decision_error[6]`` to
``u_branch/error[307]``), and -22.8 ps of hold. The overflow iterations
that the high adjustments forced had detoured nets, so the adjustments
are now 0.15 on every layer, as the router suggested, and the repaired
design is routed again from scratch instead of incrementally.

Route, repair and route again (groute-3)
----------------------------------------

With adjustments of 0.15 the first route needed three extra iterations
and the second two, both without overflow. The whole stage took 10.9
minutes on 8 threads.

::

    after routing: setup -67.9 ps, hold -10.6 ps
    [INFO RSZ-0094] Found 335 endpoints with setup violations.
        final |  3 |  83 |  27 |  0 |  6 | +0.0% |  0.016 | ...
    [INFO RSZ-0032] Inserted 160 hold buffers.
    Total          7602323       1013741           13.33%     0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - groute-2 (0.3, M2 0.5)
     - groute-3 (0.15)
   * - extra iterations
     - 34
     - 3, then 2
   * - setup WNS at SS after the first route
     - -330.1 ps
     - -67.9 ps
   * - setup WNS at SS, end of stage
     - stopped
     - -2.3 ps (TNS -7.9 ps)
   * - hold WNS at FF, end of stage
     - stopped
     - +0.1 ps
   * - cells
     - 
     - 88,501
   * - wire length
     - 754,791 um
     - 726,614 um

The remaining setup miss is on the branch unit's stage A after the
second route, within the 20 to 45 ps that detailed routing and
extraction usually give back on this kit. It is left to the routed
database.
