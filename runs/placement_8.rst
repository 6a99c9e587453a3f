Placement at 8 states
=====================

``make ci-flow NUM_STATES=8 THREADS=6 GPL_TIMING_DRIVEN=0`` on commit
532d3fb, with its own build folder. Synthesis, floorplan, scan swap,
power grid, global placement, chain stitching, repair and detailed
placement took about 11 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 363.420 x 181.710 um, PLL keep-out with its halo to x 75.7, y 57.8
   * - utilization at the floorplan
     - 51.98% (target 52%)
   * - utilization after placement
     - 54.18%, with taps and repair buffers
   * - cells, cell area
     - 93,712, 11,701.6 um2
   * - scan
     - 8,743 flops in 8 chains of 1,093 and 1,092
   * - worst setup slack, SS
     - -0.056 ns (target: no worse than -0.06 ns)
   * - total negative slack
     - -0.308 ns
   * - SLVT share
     - 0%

The worst path is now the reset input to the status port's valid
register: ``rst_n`` arrives at 640 ps and crosses the block through a
chain of long-wire buffers to ``sts_valid``, arriving at 1,166 ps
against 1,111 ps required. The port registers of every interface take
``rst_n`` directly, so the reset net reaches the north, east and west
edges. The trellis core's paths are within the clock.

The floorplan and scan check passed on the placed database, and the
early sign-off run (``signoff run --early``) passed its constraint and
tap checks on the same flow's placed database at 16 states. Nothing
after placement has run: no clock tree, routing, extraction or hold
analysis.
