Own layout checks
=================

The sign-off command judges timing, DRC, LVS, power and IR drop on the
``sova`` layout. The floorplan, Vt mix, clock-tree shape and SRAM power
targets of the block implementation specification are held by the
project's own scripts, and each of them was seen to fail on a bad copy of
a good input. You run them as follows, from the repository's root, with
the floorplan settings that the Makefile exports.

.. list-table::
   :header-rows: 1

   * - check
     - command
   * - floorplan and scan, placed
     - ``make check-floorplan``
   * - floorplan and scan, routed
     - ``openroad -python -threads 3 -exit scripts/check_floorplan.py
       --routed build/flow/2_floorplan.odb build/flow/6_final.odb``
   * - clock
     - ``CHECK_DATABASE=build/flow/6_final.odb openroad -no_init -threads 3
       -exit scripts/check_clock.tcl``
   * - SRAM power
     - ``python3 scripts/check_sram_power.py
       build/signoff/sova/power/instances.tsv``
   * - every check on its bad inputs
     - ``make selftest-checks``

What the checks judge
---------------------

``check_floorplan.py`` reads the floorplan database and a placed or
routed one. It judges the utilization at the floorplan (cells and macros
over the core less the PLL keep-out with its halo) against 52% within
half a point, and prints the utilization after placement or the final
one as a figure. It counts the SLVT share of the standard cells against
25%. Nothing may lie in the keep-out and its halo on M1 to M7: no cell,
pin, wire or via of any net. The grid's M8 and M9 straps and the vias
between them do cross it. The macro, region, orientation, channel, pin
side and scan chain checks are unchanged. On the placed database every
signal shape must end at M7. On the routed database that is left to
sign-off's routing check, whose top layer is M7 in the locked limits.

``check_clock.tcl`` reads both corners' Liberty and the functional SDC
with the tree built and clocks propagated. It extracts the parasitics of
a routed database with the platform's rules, or estimates them from
placement. It reports the late arrival of the rising clock edge at every
register clock pin and at the 15 SRAM clock pins, at SS and FF, with the
skew over all of them and the clock gates ahead of each SRAM. It fails if
a register or SRAM clock pin is unclocked or has no arrival, and if an
SRAM arrives more than 50 ps outside the registers' range at either
corner, because the SRAMs' clock pins hang on the register tree's leaves.
The clock's slack, slew and port skew are sign-off's.

``check_sram_power.py`` reads ``power/instances.tsv`` of a sign-off run.
That table holds each SRAM's Liberty power alone, since sign-off adds the
configuration's ``macro_mw`` afterwards, so the check adds ``macro_mw``
for the SRAM's master from ``signoff/sova.toml``. Each 256x128 SRAM must
then total 3 mW and the 64x256 SRAM 2 mW, within 1%. A missing file, a
missing column or a line that does not parse fails the check.

Bad inputs
----------

``scripts/selftest_checks.sh`` runs each check on its good input, then
makes each bad copy with ``tests/checks/break_database.py`` (or writes a
power table with ``tests/checks/power_table.py``) and runs the check on
it. A case passes when the check exits non-zero with the expected line
and the good input did not print that line. In the run below, the good
inputs were the flow's floorplan, its placed database (85,467 cells,
setup WNS +0.004 ns at SS), its clock-tree database (88,298 cells), and a
power table with every SRAM at its figure. The whole run took about four
minutes and ended with ``every check failed on its bad input``.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - line printed
   * - utilization
     - one unplaced ``fakeram_256x128`` added to the floorplan
     - ``FAIL  utilization at the floorplan 54.28% against 52%``
   * - SLVT share
     - 25,640 of the 85,467 cells swapped to their SLVT twins
     - ``FAIL  SLVT share 30.00% of 85467 cells, at most 25%``
   * - keep-out, cell
     - one cell moved to x 30 y 27 um
     - ``FAIL  no cell in the PLL keep-out and halo (1 found)``
   * - keep-out, wiring
     - an M4 wire on ``smp_valid`` across the keep-out with a via to M5,
       checked as routed
     - ``FAIL  no M1 to M7 shape in the keep-out and halo (2 found)``
   * - pin sides
     - ``smp_data[0]`` moved to the east edge
     - ``FAIL  smp_* pins on the west edge (33 pins, 1 misplaced)``
   * - macro orientation
     - the westmost capture macro turned from MY to R0
     - ``FAIL  macro orientations (u_capture.g_macro\[0\].u_sram.u_macro
       R0)``
   * - routing layers
     - an M8 wire on ``cmd_valid``
     - ``FAIL  no signal shape above M7 (1 found)``
   * - clock pins
     - the clock pin of one scan flop taken off its leaf net, on the
       clock-tree database
     - ``FAIL  every register and SRAM clock pin is clocked (1
       unclocked)``
   * - SRAM clock window
     - the westmost capture macro's clock pin moved from its leaf net to
       the ``clk`` port's net, on the clock-tree database
     - ``FAIL  slow: SRAM arrivals within 504.8 to 684.1 ps (1 outside)``,
       with the macro at 363.8 ps
   * - SRAM power
     - ``u_softout.g_macro[2]`` at 2.5 mW of Liberty power, on top of its
       2.87 mW of ``macro_mw``
     - ``FAIL  u_softout.g_macro[2].u_sram.u_macro ... 5.370 3.000``
   * - SRAM power, no table
     - a table path that does not exist
     - ``FAIL  [Errno 2] No such file or directory: ...``
   * - SRAM power, short line
     - the good table with the last field of line 3 cut off
     - ``FAIL  build/checks/power_unparsed.tsv line 3 is not understood:
       ...``

Faults found on the way
-----------------------

The floorplan check traced wires with ``odb.dbWireShapeItr``, which the
Python module of the installed OpenROAD does not have. No net of a placed
database has wiring, so the loop never ran and CI passed. The first bad
copy with a wire stopped the check::

  AttributeError: module 'odb' has no attribute 'dbWireShapeItr'

The wiring is now traced with ``dbWirePathItr``, which also gives each
via with both of its layers, so a via from M7 to M8 in the keep-out or on
a signal net is caught too.

``all_registers -clock_pins`` returns the SRAMs' clock pins with the
flops' (8,907 pins for 8,892 flops), because OpenSTA counts a macro with
setup checks as a register. The SRAM window was then measured against a
range that held the SRAMs themselves, so an SRAM could never lie outside
it. The check now takes the SRAMs out of the register list.

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - M8 wire on ``cmd_valid``
     - stopped with ``AttributeError``
     - ``FAIL  no signal shape above M7 (1 found)``
   * - register clock pins
     - 8,907, SRAMs included
     - 8,892

Results on the good inputs
--------------------------

The floorplan check passes on both databases, with 51.97% utilization at
the floorplan and in the keep-out only the grid's M8 and M9 straps and
the vias between them.

.. list-table::
   :header-rows: 1

   * - database
     - utilization
     - SLVT share
     - floorplan check
     - clock check
   * - placed
     - 53.12%
     - 0.00% of 85,467 cells
     - passed
     - passed, unbuffered ``clk`` net
   * - clock tree
     - 53.56%
     - 0.00% of 88,298 cells
     - passed
     - passed

On the placed database the clock check's figures are those of the one
unbuffered ``clk`` net that placement leaves (19,504 ps of skew at SS),
so they stand for no tree. On the clock-tree database, with parasitics
estimated from placement, the figures are:

.. list-table::
   :header-rows: 1

   * - corner
     - pins
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - SS
     - registers
     - 8,892
     - 418.9
     - 448.7
     - 503.5
   * - SS
     - SRAMs
     - 15
     - 462.4
     - 493.3
     - 531.4
   * - FF
     - registers
     - 8,892
     - 253.8
     - 272.0
     - 316.5
   * - FF
     - SRAMs
     - 15
     - 276.7
     - 304.6
     - 339.2

The skew over all 8,907 pins is 112.5 ps at SS and 85.5 ps at FF. The
SRAMs arrive on average 45 ps after the registers at SS, within the
window at both corners. Only the kernel store's SRAM has a clock gate
ahead of it, its own (``u_kernel.u_sram.u_clock_gate.u_icg``).

Not checked
-----------

No routed database of the design exists yet, so the floorplan check's
routed mode has run only on the placed database with one added wire, and
the clock check's extraction branch has not run on the design. No
sign-off power run exists either, so the SRAM power check has read only
the tables that ``tests/checks/power_table.py`` writes. The final
utilization figure waits for the routed database.

Selftest on the place-9 databases (selftest-9)
----------------------------------------------

``make selftest-checks`` on ``4_place.odb`` and ``5_cts.odb`` of the
clean-checkout run (signoff-2's flow): the good inputs passed (floorplan,
clock, SRAM power), and every check failed on its bad input:
utilization 54.28%, SLVT 30.00%, a cell and two M1 to M7 shapes in the
keep-out, a misplaced ``smp_`` pin, a capture macro in R0, a signal
shape above M7, an unclocked register, an SRAM clock outside its window,
an SRAM at 3.083 mW, a missing and an unparsed power table.
