Trial synthesis at 16 and 8 states
==================================

The state count moves the size of the design more than any other choice, so
the first synthesis of the complete RTL was run at both sizes the
specification accepts. You can repeat either run with ``make synth
NUM_STATES=16`` or ``make synth NUM_STATES=8``. Both runs used the same RTL,
the flow's own synthesis script, DFFHQNx1 flops only, and ABC mapping for
delay at 1,176 ps into LVT and RVT cells at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - NUM_STATES
     - cells
     - logic cells
     - cell area (um2)
     - branch metrics (cells)
     - add-compare-select (cells)
     - soft-output Viterbi (cells)
   * - 16
     - 140,079
     - 131,356
     - 15,181
     - 72,986
     - 12,460
     - 13,024
   * - 8
     - 98,181
     - 91,164
     - 10,716
     - 45,019
     - 6,256
     - 6,637

Cells count every standard cell and the 15 macros. Logic cells leave out
buffers, hold buffers, ties and macros. Cell area is the standard-cell area
from the Liberty of the mapped cells, without the 21,219 um2 of the macros
(their LEF outlines).

Both sizes are well above the 50,000 cells that the specification plans,
and the branch-metric unit holds about half of the cells at either size.
At 8 states the design comes nearest the plan, 98,181 cells against 50,000.
The locked limits allow 1.5 times 100,000 logic cells in the synthesized
netlist, so neither size fails that bar.

ABC reported mapped delays far above the clock in several units (14.2 ns in
``sova_branch`` and 8.0 ns in ``sova_fitter`` at 16 states), which points to
long unpipelined cones in the RTL. Placed timing names the paths; see the
placement record.
