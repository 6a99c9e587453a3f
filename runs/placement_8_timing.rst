Timing-driven placement at 8 states
===================================

Run place-8t is ``make ci-flow`` with the Makefile's defaults (8 states,
timing-driven global placement, 8 threads) on commit 60849ed, in which the
ACS keeps a registered copy of each decision for each consumer group.
This is the configuration that CI runs. The whole target took 28.5
minutes, of which global placement took about 18, most of it in the
resizer's rebuffering of every driver pin during the timing-driven
iteration.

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

Against place-8b, which placed the same commit by wirelength alone, the
timing-driven iteration is what closed the fitter's squarer path:

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - cells
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - place-8b
     - wirelength-driven
     - 91,698
     - -0.115
     - -15.043
     - ``u_fitter/magnitude`` to ``u_fitter/square_q``
   * - place-8t
     - timing-driven
     - 85,666
     - -0.017
     - -2.869
     - ``scan_en`` to the scan enable of ``so_data[42]``

place-8u repeats the timing-driven flow on commit 1cfe020 with the reset
pin moved from the west end of the north pin group to the north-east
corner, between the packet registers and the soft-output registers. It
took 28.2 minutes. Against place-8c, the wirelength-driven run of the same
commit, timing-driven placement again needed about 6,000 fewer cells, and
the reset paths kept their margin (``rst_n`` to ``so_valid`` has 176 ps
of slack, against 125 ps in place-8t):

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - reset pin
     - cells
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - place-8c
     - wirelength-driven
     - in the north group
     - 91,726
     - -0.032
     - -4.177
     - ``scan_en`` to the scan enables
   * - place-8u
     - timing-driven
     - north-east corner
     - 85,674
     - -0.028
     - -9.173
     - ``scan_en`` to ``scan_out[7]``

In place-8u, 1,091 of the 1,108 violating endpoints are scan enables and
8 are scan outputs. The path from ``scan_en`` to each scan output runs
through the AND gate that holds the output at 0 outside shift, between a
470 ps input budget and a 590 ps output budget, so the flow's SDC leaves it
81 ps. Sign-off holds ``scan_en`` at 0 in ``func``, where the path does
not exist, and gives it 2 ns in ``shift`` (the 10 ns period less both
4 ns budgets). The worst functional endpoints
are nine error registers of ``sova_branch``, at -13 ps.

The floorplan and scan check passed on both runs. Nothing after placement
has run.

Clean-clone run of the test command
-----------------------------------

``bash .ci/run`` in a fresh clone of commit 5eda228, with an empty HOME
and 8 threads, passed end to end in about 43 minutes: the model tests,
the four-state check, lock (not applicable without the locked folder
beside the clone), design, bench, coverage and mutants, the flow through
placement with its checks, and the early sign-off run. Its placement,
the same configuration as place-8u but with the reset pin of the ordered
group, gave -0.041 ns of worst setup slack and -23.0 ns of TNS at SS,
85,720 cells. That commit predates the reset pin at the north-east
corner.
