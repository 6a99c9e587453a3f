Scan shift simulation
=====================

The ``sova`` block has eight scan chains of ``SDFHx1_ASAP7_75t_R`` flops,
stitched by location after global placement (the specification,
Clocking, reset and test). The scan flop has only a QN output, so every
link inverts, and a chain of odd length returns its input inverted. Each
``scan_out`` passes through an AND gate with ``scan_en``. The sign-off
command does not trace chains, so ``tests/scan_shift/run.sh`` flushes
them through the gate-level netlist of a database.

The test
--------

Run ``bash tests/scan_shift/run.sh [DB]``. The default database is
``build/flow/6_final.odb``, and the chain report ``4_scan_chains.txt`` is
read from the same folder unless you set ``SCAN_CHAIN_REPORT``. Results
go to ``build/scan_shift/<database name>/``. The script works in three
steps:

1. OpenROAD writes the netlist with ``write_verilog``, without tap,
   filler and decap cells.
2. A trace walks each chain from ``scan_out`` back to ``scan_in`` through
   buffers and the output gate, and compares its length, parity, first
   and last flop with the chain report. It also checks that every net
   has one driver, that ``SE`` of every scan flop and clock gate is on the
   ``scan_en`` tree, and that every scan flop is clocked from ``clk``,
   directly or through a clock gate.
3. Icarus Verilog simulates the netlist with the kit's cell models and
   the project's SRAM models. The block is reset for 8 cycles with
   ``scan_en`` low, and ``scan_out`` must stay 0 for the next 8. Then
   ``scan_en`` is held high for 4,896 cycles at 100 MHz.

With L the longest chain (1,112 flops), every ``scan_in`` gets:

.. list-table::
   :header-rows: 1

   * - cycles
     - length
     - pattern
   * - 0 to 1,367
     - L + 256
     - pseudo-random (xorshift, one bit a chain)
   * - 1,368 to 2,543
     - L + 64
     - all 0
   * - 2,544 to 3,719
     - L + 64
     - all 1
   * - 3,720 to 4,895
     - L + 64
     - pseudo-random, which flushes the ones out

Each ``scan_out`` must equal its ``scan_in`` exactly the chain's length
earlier, inverted for an odd length, in every cycle, and must never be
unknown. When a chain fails, the testbench searches for the length and
parity at which it does return the pattern and prints them. The script
exits non-zero on a failed trace, a mismatch, an unknown value, a missing
file, a compile error or the time limit (``SCAN_SHIFT_TIMEOUT``, 3,600 s
by default).

Two details of the simulation are deliberate. The kit's Verilog models
come in RVT only, so LVT and SLVT cells are simulated with the RVT model
of the same cell, which differs only in timing. The models have no
delays, so a scan flop at the end of a deeper clock branch (behind a
clock gate or, after the clock tree, more buffers) could take its
neighbour's new value in the same edge. Every scan flop is therefore
simulated through a wrapper, ``scan_flop_delayed``, that adds 10 ps from
clock to QN. Icarus is used rather than Verilator because Verilator is
two-state and cannot show an unknown value.

``tests/scan_shift/selftest.sh [DB]`` makes a copy of the database in
which the 500th flop from the end of chain 2 takes the scan input of its
predecessor, so the predecessor drops out of the chain, and runs the test
on the copy. It passes only if the run fails with the line that reports
chain 2 one flop short.

Results on the placed database
------------------------------

All three runs started from ``build/flow/4_place.odb`` of the placement
with 85,467 cells and a worst setup slack of +0.004 ns, before the clock
tree. Its chains hold 8,892 flops, and 1,633 of them sit behind the three
clock gates. Run scan-place is the test on that database. It fails on chain 0:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - parity
     - behind a gate
     - unknown cycles
     - wrong bits (random, zeros, ones, tail)
     - result
   * - 0
     - 1,112
     - 0
     - 0
     - 2,433
     - 674, 0, 1,176, 30
     - fail
   * - 1
     - 1,112
     - 0
     - 0
     - 0
     - 0
     - pass
   * - 2
     - 1,112
     - 0
     - 0
     - 0
     - 0
     - pass
   * - 3
     - 1,112
     - 0
     - 56
     - 0
     - 0
     - pass
   * - 4
     - 1,111
     - 1
     - 493
     - 0
     - 0
     - pass
   * - 5
     - 1,111
     - 1
     - 245
     - 0
     - 0
     - pass
   * - 6
     - 1,111
     - 1
     - 392
     - 0
     - 0
     - pass
   * - 7
     - 1,111
     - 1
     - 447
     - 0
     - 0
     - pass

Chain 0 returns 0 where it should return 0 and an unknown value where it
should return 1. The trace names the cause::

  scan_shift: trace error: net scan_out[0] has 2 drivers: TIELOx1_ASAP7_75t_R _45557_, assign from scan_out_0_gated
  SCAN_SHIFT FAIL: chain 0 returns the pattern at no length up to 1176 cycles (2433 unknown bits)

In the synthesized netlist, one tie-low cell drives all of the RTL's
tied-off ``scan_out`` and bits 255 to 252 of the kernel store's write
data, on a net named ``scan_out[0]``. The stitch script
(``flow/scan_stitch.py``) disconnects the port from the net and keeps
the net, which still has loads, under its old name. The database itself
is connected correctly, but ``write_verilog`` writes the net under the port's name, so in the netlist
the tie cell and the AND gate both drive ``scan_out[0]``, and the four
write-data bits are wired to the port. Every netlist written from the
database has this short, the hand-off netlist included.

The fix is for the stitch script to rename the tie net when it keeps it.
Run scan-place-tie is the test on a copy of the same database in which
only that net is renamed (``scan_tie_low``, with ``dbNet.rename``). Its
trace passes and every chain passes with no wrong or unknown bit:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - trace
     - chain 0
     - chains 1 to 7
     - time
   * - scan-place
     - ``4_place.odb``
     - fail (two drivers on ``scan_out[0]``)
     - fail
     - pass
     - 923 s
   * - scan-place-tie
     - copy with the tie net renamed
     - pass
     - pass
     - pass
     - 899 s

Run scan-selftest broke chain 2 of the same database
(``u_branch/tail_pair[58]`` took the scan input of
``u_branch/tail_pair[218]``) and took 915 s. The run on the broken copy
failed on chain 0, as above, and on chain 2 with::

  scan_shift: trace error: chain 2 traces 1111 flops, the report has 1112
  scan_shift: trace error: chain 2 has parity 1, the report's length gives 0
  SCAN_SHIFT FAIL: chain 2 returns the pattern after 1111 cycles with parity 1, expected 1112 with parity 0

Each run took about 15 minutes on one thread, with the three runs side
by side. Writing the netlist, the trace and the compile take about 20 s,
and the rest is the simulation.

Not checked
-----------

The clock-tree and final databases have not been simulated, because
neither had been written when these runs were made. The simulation has
no delays, so it says nothing about shift timing, which the sign-off
command checks in mode ``shift``. Capture cycles and the fall of
``scan_en`` are not simulated. ``scan_out`` is checked at 0 in functional
operation only for the 8 cycles after reset.
