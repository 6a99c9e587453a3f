First placements at 16 states
=============================

These runs took the complete RTL at ``NUM_STATES`` = 16 through ``make
ci-flow``: synthesis, floorplan, scan swap, power grid, global placement,
scan stitching, repair and legalization, then the floorplan and scan check.
Timing is at SS with 5% OCV, 35 ps of setup uncertainty and ideal clocks,
from wire estimates (``estimate_parasitics -placement``).

Run 1: scan enable timed at the functional clock
------------------------------------------------

The flow's SDC leaves ``scan_en`` free, as it must for the shift paths and
the clock gates. In the first run it was timed at the 1,176 ps functional
clock with its 470 ps port budget, and it drives 11,097 scan enables and
clock-gate test enables across the die. Repair started from these lines:

.. code-block:: text

   0* | ... | -1620.929 | -4579.0 | -4911249.0 | 10106 | u_capture.g_macro\[3\].u_sram.write_data_q\[117\]$_SDFF_PP0_/SE
   final | ... | -297.959 | -3103.2 | -846905.9 | 6959 | u_branch/error\[646\]$_SDFF_PP0_/D

Of the 7,013 violating endpoints left after legalization, 5,474 were SE
pins, which hid the functional paths. ``scan_en`` changes only in shift, at
the 10 ns shift clock, and sign-off times it there. For run 2 the flow's
SDC gave the paths from ``scan_en`` and those to ``scan_out`` eight
functional cycles for setup and kept their hold check on the launch edge.
The sign-off SDC files were unchanged. These multicycle paths were taken
out of the flow's SDC afterwards, because no proof stands behind them, and
the smaller 8-state die closes the ``scan_en`` tree without them (see
:doc:`placement_8`).

Run 2: shift-only paths relaxed in the flow
-------------------------------------------

The violations left are functional paths. The worst path per unit after
repair was:

.. list-table::
   :header-rows: 1

   * - unit
     - violating endpoints
     - worst slack (ps)
     - path
   * - ``sova_branch``
     - 895
     - -203
     - ``u_acs/decision`` to ``u_branch/error``, 24 cells (8 buffers)
   * - ``sova_sova``
     - 488
     - -96
     - ``u_softout.rel_shift`` to ``u_sova/reliability``, 24 cells (14 buffers)
   * - ``sova_fitter``
     - 25
     - -200
     - ``u_fitter/coeffs`` to ``u_fitter/tree_sum``, 22 cells, no buffers
   * - top
     - 74
     - -380
     - ``rst_n`` to ``so_valid``, 11 buffers and one gate

The path from ``rst_n`` is a placement problem. The reset pin stood at the
west end of the north pin group, 75 um west and 97 um north of the
``so_valid`` register, and repair built a chain of long-wire buffers to
it. The other three paths are logic depth in the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - cell area (um2)
     - WNS (ns)
     - TNS (ns)
     - violating endpoints
   * - 1
     - first placement
     - 136,546
     - 16,560
     - -0.301
     - -854.5
     - 7,013
   * - 2
     - ``scan_en`` and ``scan_out`` relaxed in the flow's SDC
     - 136,700
     - 16,577
     - -0.380
     - -81.2
     - 1,482

Both runs used wirelength-driven global placement, because the
timing-driven mode spent about thirty minutes in one iteration rebuffering all
133,000 driver pins. The outline was 388.80 x 194.40 um at 52.05%
utilization as the plan defines it, with 19.17 um pin channels. The check
of the floorplan and scan targets passed on both. The goal of this stage
(worst slack no worse than -0.06 ns) was not met. Hold, clock tree and
routing were not run.
