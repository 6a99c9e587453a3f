Runs
====

Each row is a run that decided something. WNS and TNS are setup figures
at the SS corner with 5% OCV, 35 ps of uncertainty and ideal clocks, as
the placement stage reports them. Hold, overflow and DRC figures need a
clock tree and routing, which no run has reached yet, so those columns
are empty. The record beside each row gives the cause and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - states
     - stage reached
     - cells
     - cell area (um2)
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - record
   * - synth-16
     - 4314ec9 less the split branch
     - 16
     - synthesis
     - 140,079
     - 15,190
     -
     -
     -
     -
     -
     - :doc:`synthesis_size`
   * - synth-8
     - 4314ec9 less the split branch
     - 8
     - synthesis
     - 98,181
     - 10,716
     -
     -
     -
     -
     -
     - :doc:`synthesis_size`
   * - place-16
     - 4314ec9 less the split branch
     - 16
     - placement
     - 136,700
     - 16,577
     - -0.380
     - -81.2
     -
     -
     -
     - :doc:`placement_16`
   * - synth-8b
     - 532d3fb
     - 8
     - synthesis
     - 91,373
     - 10,127
     -
     -
     -
     -
     -
     - :doc:`synthesis_size`
   * - place-8
     - 532d3fb
     - 8
     - placement
     - 93,712
     - 11,702
     - -0.056
     - -0.308
     -
     -
     -
     - :doc:`placement_8`
   * - mutants-1
     - bbe6b59
     - 8
     - mutants (RTL)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`mutants_part_select`
