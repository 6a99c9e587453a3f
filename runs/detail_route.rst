Detailed routing
================

``flow/detail_route.tcl`` routes the globally routed database
(groute-3) on M2 to M7 with 14 threads.

Unbounded route (droute-1)
--------------------------

The violation count fell slowly after the first iterations, and the
later iterations ran on one or two threads for most of their time, which
points to a few crowded places rather than to the whole die:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 37,537
     - 11.8
   * - 1
     - 12,458
     - 12.8
   * - 2
     - 11,068
     - 6.5
   * - 3
     - 6,997
     - 13.2
   * - 4
     - 6,218
     - 15.3
   * - 5, at 70%
     - 5,677
     -

::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short              824     47    373      8    427      9     51      3     52      2      3
    eolKeepOut         879      0    652      0    920      0    222      0     81      0      6

The router writes nothing until it ends, and at about 10% a run it would
not have ended within the session, so it was stopped after 65 minutes
and started again with the iteration count bounded at five (droute-2),
to give the whole sign-off run a routed database however dirty. Peak
memory was 36 GB.

The trellis region holds the branch, ACS and SOVA units at the
floorplan's 60% utilization, and after repair and hold buffers the
placement picture shows it packed edge to edge. Global routing at an
adjustment of 0.15 sees no overflow there, and at 0.3 it needed 34
iterations, so the region is the first suspect. A placement with the
region at 45% utilization (80 um high instead of 60, same outline) was
started beside the route in ``build/flowb`` to test that.

Bounded route (droute-2)
------------------------

With ``DRT_END_ITERATION = 5`` the route repeated the first run's
counts exactly and ended after 69 minutes with 5,625 violations, most of
them shorts and end-of-line keep-outs on M2 to M4. The database is the
one that the whole sign-off run judges. Closing the route is the next
work: the placement density in the trellis region, the pin access at
its edge and the router's iteration count are its levers.

A trial placement with the trellis region at 45% (``build/flowb``)
placed at -1 ps and reached -17.1 ps of setup and -4.4 ps of hold at FF
after global routing, a little worse than groute-3. Its picture shows
the cells still gathered at the global placer's density of 0.7, so a
larger region alone does not spread them, and it was not routed.
