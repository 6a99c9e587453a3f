Clock tree
==========

The clock tree is built from ``clk`` on the south edge by
``flow/cts.tcl`` and repaired at SS and FF together by
``flow/cts_repair.tcl``. Four attempts decided its shape.

First tree (cts-1)
------------------

The first tree used RVT buffers and timed ``scan_en`` at the functional
period, as the flow's SDC then did. Before repair it gave:

::

    before repair: setup -0.335 ns, hold -0.060 ns
    [INFO RSZ-0094] Found 5818 endpoints with setup violations.
    ...  u_kernel.u_sram.u_clock_gate.u_icg/SE

Nearly every failing endpoint was a scan enable. The input delay of
``scan_en`` counts from the mean register arrival (554 ps with RVT
buffers), and its buffer tree to 8,900 pins took another 650 ps, which
the resizer had already stretched into a chain of 17 ``load_slew``
buffers during placement. Scan enable only switches in shift, where
sign-off times it at 100 MHz, and functional operation holds it low, so
the flow's SDC now removes the setup check from ``scan_en`` and keeps
its hold check (``set_false_path -setup -from [get_ports scan_en]``).
Placement then met timing on its own (``worst_slack_ns 0.004``, run
place-8v). The run was stopped.

Trials on the older placement
-----------------------------

Three scratch runs of the tree stage on the placement of place-8u
(4 threads, not committed as runs) settled the rest:

* LVT tree buffers cut the register insertion delay from 554 ps to
  about 420 to 520 ps at SS.
* The tree builder put the three clock gates on a tree of their own,
  which clocked the kernel store's gate 240 ps ahead of the registers.
  The kernel store's gate drives nothing but the SRAM, so it now leaves
  the tree with the SRAM clock pins and is hung on a register leaf.
* Hung there, the gate's single drive took 198 to 210 ps into the
  SRAM's 25 fF clock pin, and gave -173 ps of hold on the SRAM's write
  data. The gate is now moved beside the SRAM's clock pin and given
  four times the drive (``ICGx4_ASAP7_75t_R``).

Two corners in one session make the builder look for its dummy load in
the fast corner's Liberty (``CTS-0118``), so dummy loads are off.

Tree and repair (cts-8)
-----------------------

On place-8v's placement the tree and its repair gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS at SS
     - -53.4 ps (58 endpoints)
     - +3.7 ps
   * - hold WNS at SS, FF
     - -53.5 ps (1,225 endpoints)
     - +21.1 ps, +2.6 ps
   * - cells
     - 86,174
     - 88,298 (2,124 hold buffers)
   * - cell area
     - 
     - 11,127.9 um2

Most hold buffers stand on the SRAMs' write-data pins, which need 50 ps
of hold. Setup was mended by 15 resizes, 11 of them Vt swaps to LVT.
The SRAM pins sit on leaves 6 to 57 um from their drivers, and the
kernel store's clock arrives at 527 ps, about 60 ps after the registers
around it. Clock skew, slew and the port registers' spread are judged
by sign-off on the routed design.
