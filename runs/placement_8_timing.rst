Timing-driven placement at 8 states
===================================

``make ci-flow`` with the Makefile's defaults (8 states, timing-driven
global placement, 8 threads) on commit 60849ed, in which the ACS keeps a
registered copy of each decision for each consumer group. This is the
configuration that CI runs. The whole target took 28.5 minutes, of which
global placement took about 18, most of it in the resizer's rebuffering
of every driver pin during the timing-driven iteration.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 362.340 x 181.170 um, 15.82 um pin channels
   * - cells, cell area
     - 85,666, 10,874.3 um2
   * - utilization after placement
     - 53.14%, with taps and repair buffers
   * - scan
     - 8,877 flops in 8 chains of 1,110 and 1,109
   * - worst setup slack, SS
     - -0.017 ns
   * - total negative slack
     - -2.869 ns
   * - SLVT share
     - 0%

Of the 497 violating endpoints, 485 are scan enables and 8 are scan
outputs. The flow's SDC leaves ``scan_en`` free at the functional clock,
so these are shift-only paths timed at 1,176 ps, and their worst is
-17 ps on the ``scan_en`` buffer tree. The four functional endpoints that
miss are error registers of ``sova_branch``, the worst at -2.9 ps. The
reset paths to the port registers, the worst paths of the 16-state
placements, now meet timing (``rst_n`` to ``so_valid`` has 125 ps of
slack).

The floorplan and scan check passed. Nothing after placement has run.
