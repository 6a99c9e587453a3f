Placement at 8 states
=====================

Each run is ``make ci-flow FLOW_DIR=<own folder> NUM_STATES=8
GPL_TIMING_DRIVEN=0`` with 6 to 8 threads, from synthesis through
placement repair, about 11 minutes. The figures are setup at SS with 5%
OCV, 35 ps of uncertainty and ideal clocks, from the stage's summary and
path report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - cells
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - place-8
     - 532d3fb
     - first 8-state placement; flow SDC with multicycle paths on the
       scan ports
     - 93,712
     - -0.056
     - -0.308
     - ``rst_n`` to ``sts_valid``
   * - place-8b
     - 60849ed
     - decision copies per consumer; sample port off ``rst_n``; flow
       SDC without the multicycle paths
     - 91,698
     - -0.115
     - -15.043
     - ``u_fitter/magnitude`` to ``u_fitter/square_q``
   * - place-8s
     - 60849ed
     - as place-8b, SLVT allowed in repair
     - 91,699
     - -0.089
     - -2.811
     - the same fitter path
   * - place-8c
     - 1cfe020
     - error-power square kept in carry-save form
     - 91,726
     - -0.032
     - -4.177
     - ``scan_en`` to the scan enables

place-8
-------

The synthesized area at commit 532d3fb was 10,127 um2 without the macros
(91,373 cells), which gives an outline of 363.4 x 181.7 um at 52%. The
worst path was the reset input to the status port's valid register.
``rst_n`` arrived at 640 ps and crossed the block through a chain of
long-wire buffers, because the port registers of the west, north and
east edges all took it directly::

  rst_n (in)                          651.79
  wire639/Y (BUFx12f_ASAP7_75t_L)     795.04
  wire607/Y (BUFx16f_ASAP7_75t_L)    1028.30
  sts_valid$_SDFFE_PN0P_/D           1166.44   required 1110.55

The sample input register needs no direct reset, since no capture is
armed until a command follows the reset, so it now takes the capture
unit's copy. The flow's SDC also held multicycle paths on ``scan_en``
and ``scan_out`` that had no proof behind them, and they were taken out.

place-8b and place-8s
---------------------

With the reset fixed and the decision fan-out cut, the worst paths were
the fitter's error-power squarer: a 12-bit square through three levels
of 4:2 compressors and a 24-bit carry-propagate add in one cycle, 115 ps
short. Allowing SLVT cells in repair gained 26 ps on it and no more, so
the path was one of logic depth. The squarer now also offers its last
two rows, and the fitter adds both into its carry-save power
accumulator, which had a free input.

place-8c
--------

The worst paths are now the ``scan_en`` input to the scan enables of
the survivor registers, 31 ps short. In the flow's SDC ``scan_en`` is
free and timed against the 1,176 ps clock with the functional 470 ps
budget. In sign-off's ``func`` mode it is held at 0, and in ``shift`` it
has 6 ns. No functional path misses by more than that. The floorplan and
scan check passed on the placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8c
   * - outline
     - 362.3 x 181.2 um
   * - utilization at the floorplan
     - 51.98% (target 52%)
   * - cells, cell area
     - 91,726, 11,528 um2
   * - scan
     - 8,892 flops in 8 balanced chains
   * - SLVT share
     - 0%

Nothing after placement has run: no clock tree, routing, extraction or
hold analysis.
