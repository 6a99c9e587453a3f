Trial synthesis at 16 and 8 states
==================================

The first synthesis of the full RTL counted the cells at both trellis
sizes, with the flow's own Yosys script (flops on ``DFFHQNx1``, LVT and
RVT cells at SS, macros as black boxes).

.. list-table::
   :header-rows: 1

   * - states
     - cells
     - logic cells
     - area less macros (um2)
     - ``sova_branch`` cells
   * - 16
     - 140,079
     - 131,356
     - 15,190
     - 72,986
   * - 8
     - 98,181
     - 91,164
     - 10,716
     - 45,019

Both sizes are above the specification's estimate of about 50,000 cells,
and 8 states comes nearest to it, so ``NUM_STATES`` is 8. Throughput is
one trellis step a cycle at either size. The branch unit dominates: at
16 states it holds 128 squarers and 128 error adders, and every
register of the block carries the synchronous reset that the interface
description asks for. The fitter came to 13,360 cells against the plan's
6,000, mostly its 21 carry-save accumulator pairs and their adders.

The branch unit then moved its tails one cycle ahead (see
:doc:`placement_16`). Synthesis of that RTL at 8 states (commit 532d3fb)
gave 91,373 cells, 84,182 of them logic, and 10,127 um2 without the
macros. The floorplan takes its outline from that area: 363.4 x 181.7 um
at 52% utilization.
